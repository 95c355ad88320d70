// Division, sorter, linker and finalize
#include "check.h"
#include "grid.h"

using namespace calo;

namespace {

Record2D single(int layer, uint32_t energy, uint64_t u, uint64_t v)
{
    Record2D record;
    record.layer = layer;
    record.energy = energy;
    record.su = energy * u;
    record.sv = energy * v;
    record.suu = energy * u * u;
    record.svv = energy * v * v;
    return record;
}

// cells sent as the front end must, in decoding order by falling key
std::array<LayerInput, layer_count> layers_from(const std::vector<std::vector<Slot>>& cells)
{
    std::array<LayerInput, layer_count> inputs;
    for (int l = 0; l < layer_count; ++l) {
        inputs[l].slots = LayerSlots{};
        std::vector<Cell> list;
        for (const Slot& slot : cells[l])
            list.push_back({slot.address, slot.energy});
        place_cells(inputs[l].slots, list, std::vector<int>(decoding_order.begin(), decoding_order.end()));
    }
    return inputs;
}

}  // namespace

TEST(division_edges)
{
    // reciprocal entries: den 1 m 512, den 511 m 1022, den 1023 m 1023, den 8160 e 13 m 1020
    CHECK_EQ(reciprocal(1), 262143u);
    CHECK_EQ(reciprocal(511), 131328u);
    CHECK_EQ(reciprocal(512), 262143u);
    CHECK_EQ(reciprocal(1023), 131200u);
    CHECK_EQ(reciprocal(1024), 262143u);
    CHECK_EQ(reciprocal(8160), 131586u);

    CHECK_EQ(divide(1, 1, 1023), 1u);
    CHECK_EQ(divide(1023, 1, 1023), 1023u);
    CHECK_EQ(divide(1024, 1, 1023), 1023u);        // clamp
    CHECK_EQ(divide(7, 2, 1023), 3u);              // 3.5 lands below the half because R is rounded down
    CHECK_EQ(divide(16, 10, 1023), 2u);            // 1.6: (16 x 209715 + 2^20) >> 21 = 2.1
    CHECK_EQ(divide(14, 10, 1023), 1u);            // 1.4
    CHECK_EQ(divide(511 * 700, 511, 1023), 700u);
    CHECK_EQ(divide(512 * 700, 512, 1023), 700u);
    CHECK_EQ(divide(1023 * 700, 1023, 1023), 700u);
    CHECK_EQ(divide(1024 * 700, 1024, 1023), 700u);
    CHECK_EQ(divide(1025 * 700, 1025, 1023), 701u);  // m keeps 512 of 1025: 717500 x 262143 / 2^28 = 700.68
    CHECK_EQ(divide(8160 * 500, 8160, 1023), 500u);
    CHECK_EQ(divide(8160 * 1023, 8160, 1023), 1023u);
    CHECK_EQ(divide(123456789, 1024, 1u << 30), 120563u);  // 120563.27
    CHECK_EQ(divide(1u << 20, 1, 1u << 21), 1048572u);     // (2^20 x 262143 + 2^17) >> 18
    CHECK_EQ(divide(8539676640ull, 8160, (1u << 20) - 1), 1046529u);  // 8160 x 1023^2 over 8160
    CHECK_EQ(divide((1ull << 37) - 1, 1, 1ull << 40), 137438429183ull);

    // widest variance division: S 131071, 65535 at u 0 and 65536 at u 1023
    // nu = 65535 x 65536 x 1023^2 = 4494739243991040, S^2 = 17179607041 so e 34, m 1023, R 131200
    // nu x R = 589709788811624448000 needs 70 bits, (nu x R + 2^50) >> 51 = 261884.4
    CHECK_EQ(divide(4494739243991040ull, 17179607041ull, (1u << 20) - 1), 261884u);
}

TEST(axis_update)
{
    CHECK_EQ(join_shift(100, 100), 1);
    CHECK_EQ(join_shift(255, 16), 4);   // 8 - 5 + 1
    CHECK_EQ(join_shift(1000, 3), 7);   // 10 - 2 + 1 = 9, limited
    CHECK_EQ(join_shift(3, 100), 1);    // 2 - 7 + 1 = -4, limited

    CHECK_EQ(axis_step(100, 97, 1), 98);   // -3 >> 1 = -2
    CHECK_EQ(axis_step(100, 99, 1), 99);   // -1 >> 1 = -1
    CHECK_EQ(axis_step(100, 99, 7), 99);
    CHECK_EQ(axis_step(100, 103, 1), 101);
    CHECK_EQ(axis_step(98, 50, 5), 96);    // -48 >> 5 = -2
    CHECK_EQ(axis_step(0, 1023, 1), 511);
    CHECK_EQ(axis_step(1023, 0, 1), 511);  // -1023 >> 1 = -512

    // the same steps through the linker, R 60 and T 12
    std::vector<Record2D> records = {single(0, 64, 100, 200), single(1, 64, 97, 203), single(2, 8, 50, 201)};
    LinkResult result = link_records(records, 60, 12);
    CHECK_EQ(result.entries.size(), 1u);
    CHECK_EQ(result.axis_after.at(1).first, 98);
    CHECK_EQ(result.axis_after.at(1).second, 201);
    CHECK_EQ(result.entries[0].au, 96);    // S 128, E 8: k = 8 - 4 + 1 = 5
    CHECK_EQ(result.entries[0].av, 201);
    CHECK_EQ(result.entries[0].s, 136u);
    CHECK_EQ(result.entries[0].eem, 136u);
}

TEST(linker_cone_ties_and_threshold)
{
    std::vector<Record2D> records = {
        single(0, 100, 100, 100),  // entry 0
        single(9, 90, 200, 100),   // entry 1, distance 100 > R
        single(10, 80, 150, 100),  // distance 50 to both, joins entry 0
        single(3, 20, 150, 161),   // distance 86 to the moved axis of 0 and 111 to 1, joins 0
        single(4, 11, 900, 900),   // below T, unlinked
        single(5, 12, 900, 900),   // at T, opens entry 2
        single(6, 5, 600, 600),    // unlinked
    };
    LinkResult result = link_records(records, 99, 12);
    CHECK_EQ(result.entries.size(), 3u);
    CHECK_EQ(result.joined.at(2), 0);
    CHECK_EQ(result.axis_after.at(2).first, 125);  // 100 + (50 >> 1)
    CHECK_EQ(result.joined.at(3), 0);
    CHECK_EQ(result.entries[0].au, 126);  // S 180, E 20: k = 8 - 5 + 1 = 4, 125 + (25 >> 4)
    CHECK_EQ(result.entries[0].av, 103);  // 100 + (61 >> 4)
    CHECK_EQ(result.entries[0].s, 200u);
    CHECK_EQ(result.entries[0].eem, 120u);
    CHECK_EQ(result.entries[1].s, 90u);
    CHECK_EQ(result.entries[1].eem, 0u);
    CHECK_EQ(result.joined.at(5), 2);
    CHECK_EQ(result.unlinked_sum, 16u);
    CHECK_EQ(result.unlinked_count, 2);

    // cone edge: distance equal to R joins, one more opens a new entry
    records = {single(0, 50, 300, 300), single(0, 40, 340, 320)};
    CHECK_EQ(link_records(records, 60, 1).entries.size(), 1u);
    CHECK_EQ(link_records(records, 59, 1).entries.size(), 2u);
}

TEST(finalize_word)
{
    // two cells at u 400 and 464, E 50 each, v 300, EEM 30
    Entry3D entry;
    entry.s = 100;
    entry.su = 50 * 400 + 50 * 464;
    entry.suu = 50 * 400 * 400 + 50 * 464 * 464;
    entry.sv = 100 * 300;
    entry.svv = 100 * 300 * 300;
    entry.eem = 30;
    ElectronTable electron{};
    electron[0x440] = 1;  // em 77 >> 4 = 4, width_u 64 >> 4 = 4, width_v 0
    ClusterWord word = finalize_entry(entry, electron);
    CHECK_EQ(word.u, 432u);
    CHECK_EQ(word.v, 300u);
    // nu = 18764800 x 100 - 43200^2 = 10240000, S^2 10000 so e 14, m 625, R 214748
    // (10240000 x 214748 + 2^30) >> 31 = 1024.5 rounds down to 1024, >> 4
    CHECK_EQ(word.width_u, 64u);
    CHECK_EQ(word.width_v, 0u);   // nu = 9000000 x 100 - 30000^2 = 0
    CHECK_EQ(word.em, 77u);       // 30 x 256 / 100 = 76.8
    CHECK(word.electron);
    CHECK_EQ(word.pack(), (100ull << 47) | (432ull << 37) | (300ull << 27) | (64ull << 19) | (77ull << 3) | 4);

    entry.eem = 100;
    CHECK_EQ(finalize_entry(entry, electron).em, 255u);  // 256 clamps

    // SUU x S below SU^2 cannot come from real cells and counts as no spread
    entry.suu = 0;
    CHECK_EQ(finalize_entry(entry, electron).width_u, 0u);
}

TEST(finalize_width_near_top_of_range)
{
    // one cell at u 992, v 976 with S 3569: nu = 3569^2 x 992^2 - (3569 x 992)^2 = 0
    Entry3D entry;
    entry.s = 3569;
    entry.su = 3569ull * 992;
    entry.suu = 3569ull * 992 * 992;
    entry.sv = 3569ull * 976;
    entry.svv = 3569ull * 976 * 976;
    ElectronTable electron{};
    ClusterWord word = finalize_entry(entry, electron);
    CHECK_EQ(word.u, 992u);
    CHECK_EQ(word.v, 976u);

    // dividing first gave DIV(SUU, 3569) with e 12, m 892, R 150468:
    // (3512364416 x 150468 + 2^28) >> 29 = 984338, minus 992^2 = 274, width 17
    CHECK_EQ(word.width_u, 0u);
    CHECK_EQ(word.width_v, 0u);

    // narrow cluster: 2000 at u 992 and 1000 at u 928, variance 2/9 x 64^2 = 910.2
    // nu = 2000 x 1000 x 64^2 = 8192000000, S^2 9000000 so e 24, m 549, R 244476
    // (8192000000 x 244476 + 2^40) >> 41 = 911.2, width 911 >> 4 = 56
    // (dividing first gave u 971 and DIV(SUU, 3000) 943099, so 258 and width 16)
    entry.s = 3000;
    entry.su = 2000 * 992 + 1000 * 928;
    entry.suu = 2000ull * 992 * 992 + 1000ull * 928 * 928;
    entry.sv = 3000 * 976;
    entry.svv = 3000ull * 976 * 976;
    word = finalize_entry(entry, electron);
    CHECK_EQ(word.u, 971u);
    CHECK_EQ(word.width_u, 56u);
    CHECK_EQ(word.width_v, 0u);

    // widest cluster: the 261884 of division_edges clamps to 255
    entry.s = 131071;
    entry.su = 65536ull * 1023;
    entry.suu = 65536ull * 1023 * 1023;
    CHECK_EQ(finalize_entry(entry, electron).width_u, 255u);
}

TEST(shower_at_top_of_range)
{
    // 13 layers of 255 and layer 13 of 254 on row 15 column 30 (u 992, v 992), one entry of S 3569
    // nu is 0 for both widths, em = DIV(8 x 255 x 256, 3569, 255) = 146.3
    std::vector<std::vector<Slot>> cells(layer_count);
    for (int l = 0; l < layer_count; ++l)
        cells[l].push_back({uint16_t(cell_address(15, 30)), uint8_t(l == 13 ? 254 : 255)});
    EventResult result = process_layers(layers_from(cells), grid_geometry(), Settings());

    CHECK_EQ(result.fields.count3d, 1u);
    uint64_t word = result.fields.words[0];
    CHECK_EQ(word >> 47, 3569u);
    CHECK_EQ((word >> 37) & 1023, 992u);
    CHECK_EQ((word >> 27) & 1023, 992u);
    CHECK_EQ((word >> 19) & 255, 0u);  // dividing first gave 17 for both widths
    CHECK_EQ((word >> 11) & 255, 0u);
    CHECK_EQ((word >> 3) & 255, 146u);
}

TEST(isolated_seeds_then_shower)
{
    // 32 single cells of 20 on rows 0, 2 .. 14 and columns 0, 8, 16, 24, spread
    // over the layers, then a 14-layer shower of 19 per layer at row 7 column 4
    std::vector<std::vector<Slot>> cells(layer_count);
    int index = 0;
    for (int row = 0; row < 16; row += 2)
        for (int column = 0; column < 32; column += 8)
            cells[index++ % layer_count].push_back({uint16_t(cell_address(row, column)), 20});
    for (int l = 0; l < layer_count; ++l)
        cells[l].push_back({uint16_t(cell_address(7, 4)), 19});

    Settings settings;
    settings.cone_radius = 100;
    settings.seed_threshold = 12;
    settings.electron[0x900] = 1;  // em 146 >> 4 = 9, both widths 0
    EventResult result = process_layers(layers_from(cells), grid_geometry(), settings);

    CHECK_EQ(result.fields.count2d, 46u);
    CHECK(!result.fields.overflow2d);
    CHECK_EQ(result.fields.count3d, 33u);
    CHECK(result.fields.overflow3d);
    CHECK_EQ(result.fields.unlinked_count, 0u);
    CHECK_EQ(result.fields.total_sum, 32u * 20 + 14 * 19);

    // shower: S 266, u 480, v 160, nu 0 so widths 0, em 152 x 256 / 266 = 146.3
    CHECK_EQ(result.linked.entries.at(32).s, 266u);
    CHECK_EQ(result.fields.words[0], 0x853c0500000494ull);

    // then entries 0 to 14 with S 20: layer 0 first (cells 0, 208 and 448), highest seed first
    for (int i = 1; i < 16; ++i)
        CHECK_EQ(result.fields.words[i] >> 47, 20u);
    CHECK_EQ((result.fields.words[1] >> 37) & 1023, 928u);  // u of row 14
    CHECK_EQ((result.fields.words[1] >> 27) & 1023, 16u);   // v of column 0
}

TEST(more_than_64_2d_clusters)
{
    // five single cells per layer at 0, 100, 200, 300 and 400: 10 each, 11 in layer 13
    std::vector<std::vector<Slot>> cells(layer_count);
    for (int l = 0; l < layer_count; ++l)
        for (int address = 0; address <= 400; address += 100)
            cells[l].push_back({uint16_t(address), uint8_t(l == 13 ? 11 : 10)});
    EventResult result = process_layers(layers_from(cells), grid_geometry(), Settings());

    CHECK_EQ(result.sorted.count, 70);
    CHECK(result.sorted.overflow);
    CHECK_EQ(result.sorted.records.size(), 64u);
    CHECK_EQ(result.sorted.records.at(0).layer, 13);
    CHECK_EQ(result.sorted.records.at(0).seed, 400);
    CHECK_EQ(result.sorted.records.at(4).seed, 0);
    CHECK_EQ(result.sorted.records.at(5).layer, 0);
    CHECK_EQ(result.sorted.records.at(5).seed, 400);
    CHECK_EQ(result.sorted.records.at(63).layer, 11);  // 5 + 11 x 5 + 4
    CHECK_EQ(result.sorted.records.at(63).rank, 3);
    CHECK_EQ(result.sorted.records.at(63).seed, 100);
    CHECK_EQ(result.fields.count2d, 70u);
    CHECK(result.fields.overflow2d);
    CHECK_EQ(get_field(result.frame, 1272, 9), 70u);
    CHECK_EQ(result.frame[1295], 1);
}

TEST(more_than_16_3d_clusters)
{
    // 20 single cells of 40 in layer 0, rows 0 to 12 in steps of 2, columns 0, 10, 20, without cell 0
    std::vector<std::vector<Slot>> cells(layer_count);
    for (int row = 0; row <= 12; row += 2)
        for (int column = 0; column <= 20; column += 10)
            if (row || column)
                cells[0].push_back({uint16_t(cell_address(row, column)), 40});
    Settings settings;
    settings.cone_radius = 100;
    settings.seed_threshold = 1;
    EventResult result = process_layers(layers_from(cells), grid_geometry(), settings);

    CHECK_EQ(result.fields.count3d, 20u);
    CHECK(result.fields.overflow3d);
    CHECK_EQ(result.frame[1296], 1);
    CHECK_EQ(get_field(result.frame, 1281, 7), 20u);

    // equal S, so the 16 lowest entries: seeds 404 (row 12 column 20) down to 84 (row 2 column 20)
    CHECK_EQ((result.fields.words[0] >> 37) & 1023, 800u);
    CHECK_EQ((result.fields.words[0] >> 27) & 1023, 656u);
    CHECK_EQ((result.fields.words[15] >> 37) & 1023, 160u);
    CHECK_EQ((result.fields.words[15] >> 27) & 1023, 656u);
    CHECK_EQ((result.fields.words[15] >> 47), 40u);
}

TEST(overflow_boundaries)
{
    // 64 and 65 single cells of 10, five per layer at 0, 100, 200, 300 and 400
    for (int total : {64, 65}) {
        std::vector<std::vector<Slot>> cells(layer_count);
        for (int i = 0; i < total; ++i)
            cells[i / 5].push_back({uint16_t(100 * (i % 5)), 10});
        EventResult result = process_layers(layers_from(cells), grid_geometry(), Settings());
        CHECK_EQ(result.fields.count2d, uint32_t(total));
        CHECK_EQ(result.fields.overflow2d, total == 65);
        CHECK_EQ(result.sorted.records.size(), 64u);
    }

    // 16 and 17 single cells of 40 in layer 0, rows 0 to 10 in steps of 2, columns 0, 10, 20
    for (int total : {16, 17}) {
        std::vector<std::vector<Slot>> cells(layer_count);
        for (int i = 0; i < total; ++i)
            cells[0].push_back({uint16_t(cell_address(2 * (i / 3), 10 * (i % 3))), 40});
        Settings settings;
        settings.cone_radius = 100;
        settings.seed_threshold = 40;
        EventResult result = process_layers(layers_from(cells), grid_geometry(), settings);
        CHECK_EQ(result.fields.count3d, uint32_t(total));
        CHECK_EQ(result.fields.overflow3d, total == 17);
        CHECK_EQ(result.fields.words[15] >> 47, 40u);
    }
}
