// Output frame, serializer and generator
#include "check.h"
#include "grid.h"

using namespace calo;

TEST(frame_marker_and_crc)
{
    FrameFields fields;
    Bits frame = assemble_frame(fields);
    CHECK_EQ(frame.size(), 1728u);
    CHECK_EQ(get_field(frame, 1696, 16), 0xC5A3u);
    CHECK_EQ(get_field(frame, 1712, 16), 0x75F4u);  // CRC over 1,696 zeros and the marker
    CHECK_EQ(get_field(frame, 0, 64), 0u);
    CHECK(frame_crc_good(frame));
    frame[600] ^= 1;
    CHECK(!frame_crc_good(frame));

    // field placement, most significant bit first
    fields.count2d = 70;  // 0 0100 0110 in bits 1272 to 1280
    fields.words[1] = 1ull << 63;
    fields.layer_sums[13] = 1;
    fields.total_sum = 0x10000;
    fields.alignment[27] = true;
    fields.event_number = 0x800001;
    frame = assemble_frame(fields);
    CHECK_EQ(frame[1274], 1);
    CHECK_EQ(frame[1278], 1);
    CHECK_EQ(frame[1279], 1);
    CHECK_EQ(frame[1273] + frame[1275] + frame[1276] + frame[1277] + frame[1280], 0);
    CHECK_EQ(frame[64], 1);
    CHECK_EQ(frame[1205], 1);   // last bit of layer 13
    CHECK_EQ(frame[1238], 1);   // top bit of the total sum
    CHECK_EQ(frame[1324], 1);   // pair 27
    CHECK_EQ(frame[1339], 1);
    CHECK_EQ(frame[1362], 1);
    CHECK(frame_crc_good(frame));
    FrameFields back = parse_frame(frame);
    CHECK_EQ(back.count2d, 70u);
    CHECK_EQ(back.event_number, 0x800001u);
}

TEST(frame_words_leave_marker_and_crc_zero)
{
    FrameFields fields;
    fields.count3d = 5;
    Bits body = frame_body(fields);
    CHECK_EQ(get_field(body, 1696, 32), 0u);
    CHECK_EQ(get_field(body, 1281, 7), 5u);
    CHECK_EQ(to_hex(Bits(body.begin() + 24 * 53, body.begin() + 24 * 54)), std::string("000500"));  // bits 1272 to 1295, count 5 in word bits 14 to 8
}

TEST(serializer_round_trip)
{
    Bits frame(frame_bits);
    uint32_t state = 12345;
    for (auto& bit : frame) {
        state = state * 1103515245u + 12345u;
        bit = (state >> 16) & 1;
    }
    std::array<Bits, output_pair_count> pairs = serialize_frame(frame);
    for (const Bits& pair : pairs)
        CHECK_EQ(pair.size(), 288u);
    CHECK(deserialize_frame(pairs) == frame);

    // word w, pair p carries frame bits 24w + 4p to 24w + 4p + 3
    Bits marked(frame_bits, 0);
    marked[4] = 1;
    marked[24] = 1;
    marked[1727] = 1;
    pairs = serialize_frame(marked);
    CHECK_EQ(pairs[1][0], 1);
    CHECK_EQ(pairs[0][4], 1);
    CHECK_EQ(pairs[5][287], 1);
    int ones = 0;
    for (const Bits& pair : pairs)
        for (uint8_t bit : pair)
            ones += bit;
    CHECK_EQ(ones, 3);
}

TEST(hex_lines)
{
    Bits bits = from_hex("1", 138);
    CHECK_EQ(bits.size(), 138u);
    CHECK_EQ(bits[137], 1);
    CHECK_EQ(to_hex(bits), std::string(34, '0') + "1");
    bool refused = false;
    try {
        from_hex("4" + std::string(34, '0'), 138);
    } catch (const Error&) {
        refused = true;
    }
    CHECK(refused);
}

TEST(generator_limits_and_determinism)
{
    Geometry geometry = grid_geometry();
    Settings settings;
    GeneratorOptions options;
    options.seed = 7;
    options.heavy = true;
    options.duplicates = 3;
    EventSlots first = generate_event(options, 3, geometry, settings);
    EventSlots again = generate_event(options, 3, geometry, settings);
    EventSlots other = generate_event(options, 4, geometry, settings);
    bool same = true, different = false;
    int full_layers = 0;
    for (int l = 0; l < layer_count; ++l) {
        int kept = 0;
        for (int s = 0; s < slot_count; ++s) {
            same &= first[l][s].address == again[l][s].address && first[l][s].energy == again[l][s].energy;
            different |= first[l][s].energy != other[l][s].energy;
            kept += first[l][s].energy != 0;
        }
        full_layers += kept == slot_count;
    }
    CHECK(same);
    CHECK(different);
    CHECK(full_layers > 0);

    std::array<LayerInput, layer_count> inputs;
    for (int l = 0; l < layer_count; ++l)
        inputs[l].slots = first[l];
    EventResult result = process_layers(inputs, geometry, settings);
    CHECK(result.fields.count2d > 64);
    CHECK(result.fields.count3d > 16);
}

TEST(generated_events_keep_the_cell_rules)
{
    Geometry geometry = grid_geometry();
    Settings settings;
    GeneratorOptions ordinary;
    ordinary.seed = 11;
    ordinary.duplicates = 2;
    ordinary.plants = {{3, 170, 200}, {3, 203, 200}};
    GeneratorOptions heavy;
    heavy.seed = 12;
    heavy.heavy = true;
    heavy.duplicates = 1;
    GeneratorOptions isolated;
    isolated.isolated_shower = true;

    int layers = 0, broken = 0, repeats = 0;
    for (const GeneratorOptions* options : {&ordinary, &heavy, &isolated})
        for (uint64_t index = 0; index < 6; ++index) {
            EventSlots event = generate_event(*options, index, geometry, settings);
            for (int l = 0; l < layer_count; ++l) {
                std::vector<Cell> cells = layer_cells(event[l]);
                ++layers;
                broken += !cells_accepted(cells);
                for (const Slot& slot : event[l])
                    for (const Cell& cell : cells)
                        repeats += slot.energy == 0 && slot.address == cell.address;
            }
        }
    CHECK_EQ(layers, 3 * 6 * layer_count);
    CHECK_EQ(broken, 0);
    CHECK(repeats >= 18);  // at least two per ordinary event and one per heavy event
}
