// Bit strings, CRC and the input link format
#include "calo.h"

#include <algorithm>
#include <cctype>

namespace calo {

void put_field(Bits& bits, int first, int width, uint64_t value)
{
    if (first < 0 || first + width > int(bits.size()))
        throw Error("field outside bit string");
    if (width < 64 && (value >> width) != 0)
        throw Error("value " + std::to_string(value) + " wider than " + std::to_string(width) + " bits");
    for (int i = 0; i < width; ++i)
        bits[first + i] = (value >> (width - 1 - i)) & 1;
}

uint64_t get_field(const Bits& bits, int first, int width)
{
    if (first < 0 || first + width > int(bits.size()) || width > 64)
        throw Error("field outside bit string");
    uint64_t value = 0;
    for (int i = 0; i < width; ++i)
        value = (value << 1) | bits[first + i];
    return value;
}

std::string to_hex(const Bits& bits)
{
    static const char digits[] = "0123456789abcdef";
    Bits padded((4 - bits.size() % 4) % 4, 0);
    padded.insert(padded.end(), bits.begin(), bits.end());
    std::string text;
    for (size_t i = 0; i < padded.size(); i += 4)
        text += digits[padded[i] << 3 | padded[i + 1] << 2 | padded[i + 2] << 1 | padded[i + 3]];
    return text;
}

// Lines hold numbers, so a short line is zero-extended on the left as
// $readmemh does, and leading bits beyond the width must be zero.
Bits from_hex(const std::string& text, int width)
{
    Bits bits;
    for (char c : text) {
        if (!std::isxdigit(static_cast<unsigned char>(c)))
            throw Error("not a hex digit in '" + text + "'");
        int digit = std::isdigit(static_cast<unsigned char>(c)) ? c - '0' : std::tolower(c) - 'a' + 10;
        for (int b = 3; b >= 0; --b)
            bits.push_back((digit >> b) & 1);
    }
    while (int(bits.size()) > width) {
        if (bits.front())
            throw Error("hex line wider than " + std::to_string(width) + " bits");
        bits.erase(bits.begin());
    }
    bits.insert(bits.begin(), width - bits.size(), 0);
    return bits;
}

uint16_t crc16(const Bits& bits, int first, int count)
{
    uint16_t crc = 0xFFFF;
    for (int i = first; i < first + count; ++i) {
        bool feedback = ((crc >> 15) & 1) ^ bits[i];
        crc = uint16_t(crc << 1);
        if (feedback)
            crc ^= 0x1021;
    }
    return crc;
}

// Layer payload, index 0 is payload bit 559
Bits encode_payload(const LayerSlots& slots)
{
    Bits payload(payload_bits, 0);
    for (int s = 0; s < slot_count; ++s) {
        put_field(payload, 17 * s, 9, slots[s].address & 0x1FF);
        put_field(payload, 17 * s + 9, 8, slots[s].energy);
    }
    put_field(payload, cell_bits, 16, crc16(payload, 0, cell_bits));
    return payload;
}

LayerSlots payload_slots(const Bits& payload)
{
    LayerSlots slots;
    for (int s = 0; s < slot_count; ++s) {
        slots[s].address = uint16_t(get_field(payload, 17 * s, 9));
        slots[s].energy = uint8_t(get_field(payload, 17 * s + 9, 8));
    }
    return slots;
}

bool payload_crc_good(const Bits& payload)
{
    return crc16(payload, 0, cell_bits) == get_field(payload, cell_bits, 16);
}

std::array<Bits, 2> pair_frames(const Bits& payload)
{
    std::array<Bits, 2> frames;
    for (int half = 0; half < 2; ++half) {
        Bits& frame = frames[half];
        frame.assign(pair_frame_bits, 0);
        put_field(frame, 0, 8, pair_marker);
        for (int i = 0; i < pair_payload_bits; ++i)
            frame[8 + i] = payload[half * pair_payload_bits + i];
    }
    return frames;
}

Bits join_pairs(const Bits& even, const Bits& odd)
{
    Bits payload(payload_bits);
    for (int i = 0; i < pair_payload_bits; ++i) {
        payload[i] = even[8 + i];
        payload[pair_payload_bits + i] = odd[8 + i];
    }
    return payload;
}

// Receivers are taken as locked at offset 0, so a flag comes only from the
// marker bits of this event or from the CRC.
LayerInput decode_layer(const Bits& even, const Bits& odd)
{
    LayerInput input;
    input.alignment[0] = get_field(even, 0, 8) != pair_marker;
    input.alignment[1] = get_field(odd, 0, 8) != pair_marker;
    Bits payload = join_pairs(even, odd);
    input.crc_error = !input.alignment[0] && !input.alignment[1] && !payload_crc_good(payload);
    if (!input.emptied())
        input.slots = payload_slots(payload);
    return input;
}

std::vector<Cell> layer_cells(const LayerSlots& slots)
{
    std::vector<Cell> cells;
    for (int position = 0; position < slot_count; ++position) {
        const Slot& slot = slots[decoding_order[position]];
        if (slot.energy != 0)
            cells.push_back({uint16_t(slot.address & 0x1FF), slot.energy});
    }
    return cells;
}

// Keys must fall strictly from cell to cell and no address may come twice.
// A repeated address can hide behind a falling key (60 at 77, then 30 at 77),
// so both rules are checked.
bool cells_accepted(const std::vector<Cell>& cells)
{
    std::array<bool, cell_count> seen{};
    for (size_t i = 0; i < cells.size(); ++i) {
        if (i > 0 && cell_key(cells[i]) >= cell_key(cells[i - 1]))
            return false;
        if (seen[cells[i].address])
            return false;
        seen[cells[i].address] = true;
    }
    return true;
}

// Cells go into the free slots in decoding order, highest key first
void place_cells(LayerSlots& slots, std::vector<Cell> cells, std::vector<int> free_slots)
{
    if (cells.size() > free_slots.size())
        throw Error("more cells than free slots");
    std::array<int, slot_count> position{};
    for (int i = 0; i < slot_count; ++i)
        position[decoding_order[i]] = i;
    std::sort(free_slots.begin(), free_slots.end(), [&](int a, int b) { return position[a] < position[b]; });
    std::sort(cells.begin(), cells.end(), [](const Cell& a, const Cell& b) { return cell_key(a) > cell_key(b); });
    for (size_t i = 0; i < cells.size(); ++i)
        slots[free_slots[i]] = {cells[i].address, cells[i].energy};
}

// front end faults for the cases
namespace {

std::vector<int> cell_slots(const LayerSlots& slots)
{
    std::vector<int> found;
    for (int slot : decoding_order)
        if (slots[slot].energy != 0)
            found.push_back(slot);
    return found;
}

}  // namespace

// Swaps the last two cells in decoding order. Only a check of each cell
// against the one before it sees this, a check against the first does not.
void break_order(LayerSlots& slots)
{
    std::vector<int> used = cell_slots(slots);
    if (used.size() < 2)
        throw Error("a layer needs two cells to break their order");
    std::swap(slots[used[used.size() - 2]], slots[used.back()]);
}

// A later cell takes the address of an earlier, more energetic one, chosen
// so that the keys still fall and only the address rule is broken.
void repeat_address(LayerSlots& slots)
{
    std::vector<int> used = cell_slots(slots);
    for (size_t target = used.size(); target-- > 1;) {
        Slot& later = slots[used[target]];
        for (size_t source = 0; source < target; ++source) {
            const Slot& earlier = slots[used[source]];
            if (earlier.energy <= later.energy)
                continue;
            Cell changed = {earlier.address, later.energy};
            const Slot& before = slots[used[target - 1]];
            if (cell_key(changed) >= cell_key({before.address, before.energy}))
                continue;
            if (target + 1 < used.size()) {
                const Slot& after = slots[used[target + 1]];
                if (cell_key(changed) <= cell_key({after.address, after.energy}))
                    continue;
            }
            later.address = earlier.address;
            return;
        }
    }
    throw Error("no cell can repeat an earlier address while the keys still fall");
}

// Offsets other than 0 at which the marker appears in the repeated frame
std::vector<int> false_marker_offsets(const Bits& pair)
{
    std::vector<int> offsets;
    for (int offset = 1; offset < pair_frame_bits; ++offset) {
        unsigned value = 0;
        for (int i = 0; i < 8; ++i)
            value = (value << 1) | pair[(offset + i) % pair_frame_bits];
        if (value == pair_marker)
            offsets.push_back(offset);
    }
    return offsets;
}

}  // namespace calo
