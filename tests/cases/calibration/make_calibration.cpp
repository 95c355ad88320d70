// Calibration cases of the system testbench, built on the model's library
#include "calo.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <string>

using namespace calo;

namespace {

const char* usage = "usage: make_calibration FOLDER DISTANCE\n";

// The layers whose calibration payload carries a second marker. The other
// five keep an ordinary event's payload.
const int false_layers[] = {0, 2, 3, 5, 6, 8, 9, 11, 13};
const int ordinary_events = 16;
const uint64_t ordinary_seed = 7;

struct Random {
    uint64_t state;
    explicit Random(uint64_t seed) : state(seed) {}
    uint64_t next()
    {
        uint64_t z = (state += 0x9E3779B97F4A7C15ull);
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        return z ^ (z >> 31);
    }
    uint32_t below(uint32_t n) { return uint32_t(next() % n); }
};

Bits rotated(const Bits& frame, int distance)
{
    Bits result(frame.size());
    for (size_t i = 0; i < frame.size(); ++i)
        result[i] = frame[(i + distance) % frame.size()];
    return result;
}

// Bits of one slot field that the false marker fixes
struct Forced {
    unsigned mask = 0;
    unsigned value = 0;
};

unsigned with_forced(unsigned random, const Forced& forced) { return (random & ~forced.mask) | forced.value; }

// CRC of the payload behind the second marker against its CRC field in the
// low 16 bits, and above them one bit for each marker bit on the layer's own
// CRC that differs from the marker. Zero when the false frames are good.
uint32_t false_residue(const LayerSlots& slots, int distance, const std::vector<std::pair<int, int>>& crc_forced)
{
    Bits own = encode_payload(slots);
    std::array<Bits, 2> frames = pair_frames(own);
    Bits payload = join_pairs(rotated(frames[0], distance), rotated(frames[1], distance));
    uint32_t residue = uint32_t(crc16(payload, 0, cell_bits) ^ get_field(payload, cell_bits, 16));
    for (size_t i = 0; i < crc_forced.size(); ++i)
        residue |= uint32_t(own[crc_forced[i].first] != crc_forced[i].second) << (16 + i);
    return residue;
}

// A layer payload with valid cells whose two pair frames carry the marker a
// second time, DISTANCE bits after their own, and whose 280 bits behind that
// second marker on both pairs are a payload with a good CRC. The addresses of
// the empty slots, which the cell rules ignore, are free. The residue is an
// affine function of them over GF(2), so a set of free bits to invert is found
// by elimination, and random starting values are drawn until no third marker
// appears. A second marker that starts 23 bits or less before the next frame
// overlaps the odd pair's CRC field, so those CRC bits join the residue.
LayerSlots false_marker_layer(Random& random, int distance)
{
    std::array<int, payload_bits> forced_bit;
    forced_bit.fill(-1);
    for (int half = 0; half < 2; ++half)
        for (int i = 0; i < 8; ++i)
            forced_bit[half * pair_payload_bits + distance - 8 + i] = (pair_marker >> (7 - i)) & 1;

    std::array<Forced, slot_count> address_forced{}, energy_forced{};
    std::vector<std::pair<int, int>> crc_forced;
    for (int bit = 0; bit < payload_bits; ++bit) {
        if (forced_bit[bit] < 0)
            continue;
        if (bit >= cell_bits) {
            crc_forced.push_back({bit, forced_bit[bit]});
            continue;
        }
        int slot = bit / 17, place = bit % 17;
        Forced& field = place < 9 ? address_forced[slot] : energy_forced[slot];
        unsigned weight = place < 9 ? 1u << (8 - place) : 1u << (16 - place);
        field.mask |= weight;
        field.value |= forced_bit[bit] ? weight : 0;
    }

    for (int layout = 0; layout < 1000; ++layout) {
        LayerSlots slots{};
        std::array<bool, slot_count> used{};
        int extra = 5 + int(random.below(6));
        for (int s = 0; s < slot_count; ++s)
            used[s] = energy_forced[s].value != 0;
        for (int k = 0; k < extra; ++k)
            used[random.below(slot_count)] = true;

        // energies strictly falling in decoding order
        bool fits = true;
        unsigned previous = 256;
        for (int slot : decoding_order) {
            if (!used[slot])
                continue;
            int high = int(previous) - 1 - int(random.below(12));
            int energy = 0;
            for (int e = std::min(high, int(previous) - 1); e >= 1 && energy == 0; --e)
                if ((unsigned(e) & energy_forced[slot].mask) == energy_forced[slot].value)
                    energy = e;
            if (energy == 0) {
                fits = false;
                break;
            }
            slots[slot].energy = uint8_t(energy);
            previous = unsigned(energy);
        }
        for (int s = 0; s < slot_count && fits; ++s)
            if (!used[s] && energy_forced[s].value != 0)
                fits = false;
        if (!fits)
            continue;

        // distinct addresses for the cells
        std::array<bool, cell_count> taken{};
        for (int s = 0; s < slot_count && fits; ++s) {
            if (!used[s])
                continue;
            int tries = 0;
            unsigned address;
            do
                address = with_forced(random.below(cell_count), address_forced[s]);
            while (taken[address] && ++tries < 100);
            fits = !taken[address];
            taken[address] = true;
            slots[s].address = uint16_t(address);
        }
        if (!fits || !cells_accepted(layer_cells(slots)))
            continue;

        // free bits and the residue change that each one makes
        std::vector<std::pair<int, unsigned>> free_bits;
        for (int s = 0; s < slot_count; ++s)
            if (!used[s])
                for (int b = 0; b < 9; ++b)
                    if (!(address_forced[s].mask >> b & 1))
                        free_bits.push_back({s, 1u << b});
        for (int s = 0; s < slot_count; ++s)
            if (!used[s])
                slots[s].address = uint16_t(address_forced[s].value);
        uint32_t base = false_residue(slots, distance, crc_forced);
        std::vector<uint32_t> change;
        for (const auto& bit : free_bits) {
            slots[bit.first].address ^= uint16_t(bit.second);
            change.push_back(false_residue(slots, distance, crc_forced) ^ base);
            slots[bit.first].address ^= uint16_t(bit.second);
        }

        // basis of the changes, each row with the free bits that make it
        std::vector<std::pair<uint32_t, std::vector<uint8_t>>> basis;
        for (size_t i = 0; i < change.size(); ++i) {
            uint32_t row = change[i];
            std::vector<uint8_t> bits(free_bits.size(), 0);
            bits[i] = 1;
            for (const auto& pivot : basis)
                if ((row ^ pivot.first) < row) {
                    row ^= pivot.first;
                    for (size_t k = 0; k < bits.size(); ++k)
                        bits[k] ^= pivot.second[k];
                }
            if (row != 0) {
                basis.push_back({row, bits});
                std::sort(basis.begin(), basis.end(), [](const auto& a, const auto& b) { return a.first > b.first; });
            }
        }

        for (int attempt = 0; attempt < 1000; ++attempt) {
            for (int s = 0; s < slot_count; ++s)
                if (!used[s])
                    slots[s].address = uint16_t(with_forced(random.below(cell_count), address_forced[s]));
            uint32_t residue = false_residue(slots, distance, crc_forced);
            std::vector<uint8_t> invert(free_bits.size(), 0);
            for (const auto& pivot : basis)
                if ((residue ^ pivot.first) < residue) {
                    residue ^= pivot.first;
                    for (size_t k = 0; k < invert.size(); ++k)
                        invert[k] ^= pivot.second[k];
                }
            if (residue != 0)
                break;
            for (size_t k = 0; k < invert.size(); ++k)
                if (invert[k])
                    slots[free_bits[k].first].address ^= uint16_t(free_bits[k].second);

            std::array<Bits, 2> frames = pair_frames(encode_payload(slots));
            if (decode_layer(rotated(frames[0], distance), rotated(frames[1], distance)).emptied())
                throw Error("the false frames of a calibration payload fail their CRC");
            if (false_marker_offsets(frames[0]) == std::vector<int>{distance} &&
                false_marker_offsets(frames[1]) == std::vector<int>{distance})
                return slots;
        }
    }
    throw Error("no calibration payload found for distance " + std::to_string(distance));
}

void write_lines(const std::string& path, const std::string& header, const std::vector<std::string>& lines)
{
    std::ofstream out(path);
    out << "// " << header << '\n';
    for (const std::string& line : lines)
        out << line << '\n';
    out.close();
    if (!out)
        throw Error("write failed on " + path);
}

int make_case(const std::string& folder, int distance)
{
    const std::string geometry_folder = "tests/cases/geometry";
    Geometry geometry = load_geometry(geometry_folder);
    Settings settings;
    settings.electron = electron_rule_table();
    GeneratorOptions options;
    options.seed = ordinary_seed;
    options.duplicates = 1;
    std::string header = "generated by tests/cases/calibration/make_calibration.cpp " + std::to_string(distance);

    // calibration event: the false-marker layers, each other layer from the
    // first ordinary event in which its pairs carry no second marker
    EventSlots calibration{};
    for (int l = 0; l < layer_count; ++l)
        for (uint64_t index = 1000;; ++index) {
            if (index == 2000)
                throw Error("no ordinary layer without a second marker");
            LayerSlots slots = generate_event(options, index, geometry, settings)[l];
            std::array<Bits, 2> frames = pair_frames(encode_payload(slots));
            if (false_marker_offsets(frames[0]).empty() && false_marker_offsets(frames[1]).empty()) {
                calibration[l] = slots;
                break;
            }
        }
    Random random(0xCA11B000ull + uint64_t(distance));
    for (int layer : false_layers)
        calibration[layer] = false_marker_layer(random, distance);

    std::vector<EventSlots> events = {calibration};
    for (int e = 0; e < ordinary_events; ++e)
        events.push_back(generate_event(options, uint64_t(e), geometry, settings));

    std::vector<std::string> pair_lines, frame_lines;
    for (size_t e = 0; e < events.size(); ++e) {
        std::array<Bits, pair_count> pairs;
        for (int l = 0; l < layer_count; ++l) {
            std::array<Bits, 2> halves = pair_frames(encode_payload(events[e][l]));
            pairs[2 * l] = halves[0];
            pairs[2 * l + 1] = halves[1];
        }
        EventResult result = process_pairs(pairs, geometry, settings);
        for (int l = 0; l < layer_count; ++l)
            if (result.inputs[l].emptied() || result.rejected[l])
                throw Error("event " + std::to_string(e) + " layer " + std::to_string(l) + " is not delivered");
        for (const Bits& pair : pairs)
            pair_lines.push_back(to_hex(pair));
        frame_lines.push_back(to_hex(result.frame));
    }

    std::vector<std::string> electron_lines;
    for (uint8_t bit : settings.electron)
        electron_lines.push_back(std::to_string(int(bit)));

    std::string layers;
    for (int layer : false_layers)
        layers += (layers.empty() ? "" : ",") + std::to_string(layer);
    write_lines(folder + "/pairs.hex", header, pair_lines);
    write_lines(folder + "/frames.hex", header, frame_lines);
    write_lines(folder + "/electron.hex", header, electron_lines);
    write_lines(folder + "/config.txt", header,
                {"events " + std::to_string(events.size()), "calibration_events 1",
                 "false_marker_distance " + std::to_string(distance), "false_marker_layers " + layers,
                 "cone_radius " + std::to_string(settings.cone_radius),
                 "seed_threshold " + std::to_string(settings.seed_threshold), "geometry " + geometry_folder,
                 "electron electron.hex"});
    return 0;
}

}  // namespace

int main(int argc, char** argv)
{
    try {
        if (argc != 3) {
            std::cerr << usage;
            return 2;
        }
        int distance = std::stoi(argv[2]);
        if (distance < 8 || distance > pair_payload_bits)
            throw Error("the distance must lie between 8 and 280 bits");
        return make_case(argv[1], distance);
    } catch (const std::exception& error) {
        std::cerr << "make_calibration: " << error.what() << '\n';
        return 1;
    }
}
