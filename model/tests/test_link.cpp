// Input link decoding
#include "check.h"
#include "grid.h"

using namespace calo;

namespace {

Bits ascii_bits(const std::string& text)
{
    Bits bits;
    for (unsigned char c : text)
        for (int b = 7; b >= 0; --b)
            bits.push_back((c >> b) & 1);
    return bits;
}

std::array<LayerInput, layer_count> quiet_layers()
{
    std::array<LayerInput, layer_count> inputs;
    for (auto& input : inputs)
        input.slots = LayerSlots{};
    return inputs;
}

TEST(crc_check_value)
{
    Bits text = ascii_bits("123456789");
    CHECK_EQ(crc16(text, 0, int(text.size())), 0x29B1);  // catalog check value of CRC-16/CCITT-FALSE
    CHECK(!payload_crc_good(Bits(payload_bits, 0)));
}

TEST(payload_and_pair_layout)
{
    LayerSlots slots{};
    slots[1] = {5, 12};
    slots[31] = {511, 255};
    Bits payload = encode_payload(slots);

    // slot 1 is payload bits 542 to 526, slot 31 bits 32 to 16
    CHECK_EQ(get_field(payload, 17, 9), 5u);
    CHECK_EQ(get_field(payload, 26, 8), 12u);
    CHECK_EQ(get_field(payload, 559 - 32, 17), 0x1FFFFu);
    CHECK(payload_crc_good(payload));

    std::array<Bits, 2> pairs = pair_frames(payload);
    CHECK_EQ(get_field(pairs[0], 0, 8), 0xE4u);
    CHECK_EQ(get_field(pairs[1], 0, 8), 0xE4u);
    CHECK_EQ(get_field(pairs[0], 8 + 17, 9), 5u);           // payload bits 559 to 280 on the even pair
    CHECK_EQ(get_field(pairs[1], 8 + 247, 17), 0x1FFFFu);  // slot 31 is payload bits 32 to 16
    CHECK_EQ(get_field(pairs[1], 272, 16), get_field(payload, 544, 16));
}

// Layer 4 on the grid: 300 (row 9), then 12 and 11 of row 0 at 40, then 5
// and 7 of row 0. Slot 2 comes before slot 17 in slot order but after it in
// decoding order, and slot 16 is decoded last.
LayerSlots ordered_layer()
{
    LayerSlots slots{};
    slots[0] = {300, 90};
    slots[1] = {5, 0};    // empty, repeats the address of slot 31
    slots[17] = {12, 40};
    slots[2] = {11, 40};  // equal energy, lower address
    slots[18] = {12, 0};  // empty
    slots[31] = {5, 3};
    slots[16] = {7, 1};
    return slots;
}

std::array<Bits, pair_count> quiet_pairs()
{
    std::array<Bits, pair_count> pairs;
    for (int l = 0; l < layer_count; ++l) {
        std::array<Bits, 2> halves = pair_frames(encode_payload(LayerSlots{}));
        pairs[2 * l] = halves[0];
        pairs[2 * l + 1] = halves[1];
    }
    return pairs;
}

EventResult send_layer(int layer, const LayerSlots& slots)
{
    std::array<Bits, pair_count> pairs = quiet_pairs();
    std::array<Bits, 2> halves = pair_frames(encode_payload(slots));
    pairs[2 * layer] = halves[0];
    pairs[2 * layer + 1] = halves[1];
    return process_pairs(pairs, grid_geometry(), Settings());
}

// A rejected layer: no cluster, sum zero, payload flag set, no alignment flag
void check_rejected(const EventResult& result, int layer)
{
    CHECK(!result.inputs[layer].emptied());
    CHECK(result.rejected[layer]);
    CHECK_EQ(result.layers[layer].ranked.size(), 0u);
    CHECK_EQ(result.fields.layer_sums[layer], 0u);
    CHECK_EQ(result.fields.total_sum, 0u);
    CHECK_EQ(result.fields.count2d, 0u);
    CHECK_EQ(get_field(result.frame, 1325, 14), 1u << (13 - layer));
    CHECK_EQ(get_field(result.frame, 1297, 28), 0u);
}

}  // namespace

TEST(decoding_order)
{
    CHECK_EQ(decoding_order[0], 0);
    CHECK_EQ(decoding_order[1], 1);
    CHECK_EQ(decoding_order[2], 17);
    CHECK_EQ(decoding_order[3], 2);
    CHECK_EQ(decoding_order[29], 15);
    CHECK_EQ(decoding_order[30], 31);
    CHECK_EQ(decoding_order[31], 16);
}

TEST(cells_in_decoding_order_accepted)
{
    std::vector<Cell> cells = layer_cells(ordered_layer());
    CHECK_EQ(cells.size(), 5u);
    if (cells.size() != 5)
        return;
    const int addresses[5] = {300, 12, 11, 5, 7};
    for (int i = 0; i < 5; ++i)
        CHECK_EQ(cells[i].address, addresses[i]);
    CHECK(cells_accepted(cells));

    // 300 alone, 12 takes 11 (its direction 3), 5 and 7 alone
    EventResult result = send_layer(4, ordered_layer());
    CHECK(!result.rejected[4]);
    CHECK_EQ(result.fields.layer_sums[4], 174u);
    CHECK_EQ(result.fields.em_sum, 174u);
    CHECK_EQ(result.fields.count2d, 4u);
    CHECK_EQ(result.layers[4].ranked.at(0).seed, 300);
    CHECK_EQ(result.layers[4].ranked.at(1).seed, 12);
    CHECK_EQ(result.layers[4].ranked.at(1).energy, 80u);
    CHECK_EQ(get_field(result.frame, 1297, 42), 0u);
}

TEST(equal_keys_rejected)
{
    LayerSlots slots{};
    slots[0] = {50, 20};
    slots[1] = {50, 20};
    CHECK(!cells_accepted(layer_cells(slots)));
    check_rejected(send_layer(4, slots), 4);
}

TEST(one_swap_rejected)
{
    // slots 17 and 2 exchanged: 11 at 40 comes before 12 at 40
    LayerSlots slots = ordered_layer();
    std::swap(slots[17], slots[2]);
    CHECK(!cells_accepted(layer_cells(slots)));
    check_rejected(send_layer(4, slots), 4);

    // slots 31 and 16 exchanged, which is still falling in slot order
    slots = ordered_layer();
    std::swap(slots[31], slots[16]);
    CHECK(!cells_accepted(layer_cells(slots)));
    check_rejected(send_layer(11, slots), 11);

    // the generator option swaps the last two cells, here slots 31 and 16
    slots = ordered_layer();
    break_order(slots);
    CHECK_EQ(slots[31].address, 7);
    CHECK_EQ(slots[16].address, 5);
    CHECK(!cells_accepted(layer_cells(slots)));
}

TEST(repeated_address_rejected_in_key_order)
{
    // 60 at 77, 50 at 3, 30 at 77: the keys fall, the address comes twice
    LayerSlots slots{};
    slots[0] = {77, 60};
    slots[1] = {3, 50};
    slots[17] = {77, 30};
    CHECK(!cells_accepted(layer_cells(slots)));
    check_rejected(send_layer(0, slots), 0);

    // the generator option: slot 16 (1 at 7) takes address 300 of slot 0,
    // and 1 at 300 is still below 3 at 5
    slots = ordered_layer();
    repeat_address(slots);
    CHECK_EQ(slots[16].address, 300);
    CHECK_EQ(slots[16].energy, 1);
    std::vector<Cell> cells = layer_cells(slots);
    for (size_t i = 1; i < cells.size(); ++i)
        CHECK(cell_key(cells[i]) < cell_key(cells[i - 1]));
    CHECK(!cells_accepted(cells));
    check_rejected(send_layer(13, slots), 13);
}

TEST(empty_slots_anywhere_accepted)
{
    // one cell in slot 16, decoded last, and 31 empty slots naming its address
    LayerSlots slots{};
    for (Slot& slot : slots)
        slot = {9, 0};
    slots[16] = {9, 5};
    EventResult result = send_layer(2, slots);
    CHECK(!result.rejected[2]);
    CHECK_EQ(result.fields.layer_sums[2], 5u);
    CHECK_EQ(result.fields.count2d, 1u);

    // no cell at all
    result = send_layer(2, LayerSlots{});
    CHECK(!result.rejected[2]);
    CHECK_EQ(get_field(result.frame, 1325, 14), 0u);

    // 32 cells of 7, addresses 31 down to 0 in decoding order
    for (int i = 0; i < slot_count; ++i)
        slots[decoding_order[i]] = {uint16_t(31 - i), 7};
    result = send_layer(2, slots);
    CHECK(!result.rejected[2]);
    CHECK_EQ(result.fields.layer_sums[2], 224u);
}

TEST(flagged_layer_keeps_its_own_flags)
{
    LayerSlots slots = ordered_layer();
    std::swap(slots[17], slots[2]);

    // broken marker of pair 13: its alignment flag only
    std::array<Bits, pair_count> pairs = quiet_pairs();
    std::array<Bits, 2> halves = pair_frames(encode_payload(slots));
    pairs[12] = halves[0];
    pairs[13] = halves[1];
    pairs[13][7] ^= 1;
    EventResult result = process_pairs(pairs, grid_geometry(), Settings());
    CHECK(!result.rejected[6]);
    CHECK_EQ(get_field(result.frame, 1297, 28), 0x4000u);  // pair 13 of 0 to 27, pair 0 first
    CHECK_EQ(get_field(result.frame, 1325, 14), 0u);
    CHECK_EQ(result.fields.layer_sums[6], 0u);

    // bad CRC: the payload flag, from the CRC, and no rule check
    pairs[13][7] ^= 1;
    pairs[13][287] ^= 1;
    result = process_pairs(pairs, grid_geometry(), Settings());
    CHECK(result.inputs[6].crc_error);
    CHECK(!result.rejected[6]);
    CHECK_EQ(get_field(result.frame, 1297, 28), 0u);
    CHECK_EQ(get_field(result.frame, 1325, 14), 0x80u);  // layer 6 of 0 to 13
    CHECK_EQ(result.fields.layer_sums[6], 0u);

    // good link: rejected by the rule, same payload flag
    pairs[13][287] ^= 1;
    result = process_pairs(pairs, grid_geometry(), Settings());
    CHECK(!result.inputs[6].crc_error);
    check_rejected(result, 6);

    // a flagged verdict whose cells are still passed on, as the receivers do
    std::array<LayerInput, layer_count> inputs;
    inputs[6].slots = slots;
    inputs[6].alignment[0] = true;
    result = process_layers(inputs, grid_geometry(), Settings());
    CHECK(!result.rejected[6]);
    CHECK_EQ(get_field(result.frame, 1297, 28), 0x8000u);  // pair 12
    CHECK_EQ(get_field(result.frame, 1325, 14), 0u);
    CHECK_EQ(result.fields.layer_sums[6], 0u);
}

TEST(bad_crc_empties_layer)
{
    LayerSlots slots{};
    slots[0] = {100, 40};
    slots[7] = {101, 30};
    std::array<Bits, 2> pairs = pair_frames(encode_payload(slots));
    pairs[1][287] ^= 1;
    LayerInput input = decode_layer(pairs[0], pairs[1]);
    CHECK(input.crc_error);
    CHECK(!input.alignment[0] && !input.alignment[1]);
    CHECK(input.emptied());
    CHECK_EQ(input.slots[0].energy, 0);

    std::array<LayerInput, layer_count> inputs = quiet_layers();
    inputs[9] = input;
    inputs[2].slots = slots;
    EventResult result = process_layers(inputs, grid_geometry(), Settings());
    CHECK_EQ(result.fields.layer_sums[9], 0u);
    CHECK_EQ(result.fields.layer_sums[2], 70u);
    CHECK_EQ(result.fields.hadronic_sum, 0u);
    CHECK_EQ(result.frame[1325 + 9], 1);
    CHECK_EQ(result.frame[1325 + 2], 0);
    CHECK_EQ(get_field(result.frame, 1325, 14), 0x10u);  // layer 9 of 0 to 13, layer 0 first

    // a missing marker raises the alignment flag of its pair only
    pairs = pair_frames(encode_payload(slots));
    pairs[0][7] ^= 1;
    input = decode_layer(pairs[0], pairs[1]);
    CHECK(input.alignment[0]);
    CHECK(!input.alignment[1]);
    CHECK(!input.crc_error);
    CHECK(input.emptied());
}

TEST(false_marker_offsets)
{
    std::array<Bits, 2> pairs = pair_frames(Bits(payload_bits, 0));
    CHECK(false_marker_offsets(pairs[0]).empty());
    put_field(pairs[0], 100, 8, 0xE4);
    std::vector<int> offsets = false_marker_offsets(pairs[0]);
    CHECK_EQ(offsets.size(), 1u);
    CHECK_EQ(offsets.at(0), 100);
}
