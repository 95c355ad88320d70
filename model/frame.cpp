// Finalize, output frame and the whole event
#include "calo.h"

#include <algorithm>

namespace calo {

uint64_t ClusterWord::pack() const
{
    return uint64_t(s) << 47 | uint64_t(u) << 37 | uint64_t(v) << 27 | uint64_t(width_u) << 19 |
           uint64_t(width_v) << 11 | uint64_t(em) << 3 | uint64_t(electron) << 2;
}

// The numerator is formed exactly and divided once, because subtracting two
// rounded quotients loses a narrow cluster near the top of the u or v range.
static uint32_t width(uint64_t second, uint64_t first, uint64_t s)
{
    uint64_t product = second * s, square = first * first;
    // sums that no set of cells can give count as no spread, as in the RTL
    if (product < square)
        return 0;
    uint64_t variance = divide(product - square, s * s, (1u << 20) - 1);
    return uint32_t(std::min<uint64_t>(255, variance >> 4));
}

ClusterWord finalize_entry(const Entry3D& entry, const ElectronTable& electron)
{
    ClusterWord word;
    word.s = entry.s;
    word.u = uint32_t(divide(entry.su, entry.s, 1023));
    word.v = uint32_t(divide(entry.sv, entry.s, 1023));
    word.width_u = width(entry.suu, entry.su, entry.s);
    word.width_v = width(entry.svv, entry.sv, entry.s);
    word.em = uint32_t(divide(uint64_t(entry.eem) * 256, entry.s, 255));
    word.electron = electron[(word.em >> 4) << 8 | (word.width_u >> 4) << 4 | (word.width_v >> 4)] & 1;
    return word;
}

std::vector<int> top_entries(const std::vector<Entry3D>& entries)
{
    std::vector<int> order(entries.size());
    for (size_t i = 0; i < order.size(); ++i)
        order[i] = int(i);
    std::stable_sort(order.begin(), order.end(),
                     [&](int a, int b) { return entries[a].s > entries[b].s; });
    if (order.size() > output_cluster_count)
        order.resize(output_cluster_count);
    return order;
}

// Frame with the marker and CRC fields zero, as finalize writes it
Bits frame_body(const FrameFields& fields)
{
    Bits frame(frame_bits, 0);
    for (int i = 0; i < output_cluster_count; ++i)
        put_field(frame, 64 * i, 64, fields.words[i]);
    for (int l = 0; l < layer_count; ++l)
        put_field(frame, 1024 + 13 * l, 13, fields.layer_sums[l]);
    put_field(frame, 1206, 16, fields.em_sum);
    put_field(frame, 1222, 16, fields.hadronic_sum);
    put_field(frame, 1238, 17, fields.total_sum);
    put_field(frame, 1255, 17, fields.unlinked_sum);
    put_field(frame, 1272, 9, fields.count2d);
    put_field(frame, 1281, 7, fields.count3d);
    put_field(frame, 1288, 7, fields.unlinked_count);
    frame[1295] = fields.overflow2d;
    frame[1296] = fields.overflow3d;
    for (int p = 0; p < pair_count; ++p)
        frame[1297 + p] = fields.alignment[p];
    for (int l = 0; l < layer_count; ++l)
        frame[1325 + l] = fields.crc_error[l];
    put_field(frame, 1339, 24, fields.event_number);
    return frame;
}

Bits assemble_frame(const FrameFields& fields)
{
    Bits frame = frame_body(fields);
    put_field(frame, 1696, 16, frame_marker);
    put_field(frame, 1712, 16, crc16(frame, 0, 1712));
    return frame;
}

bool frame_crc_good(const Bits& frame)
{
    return crc16(frame, 0, 1712) == get_field(frame, 1712, 16);
}

FrameFields parse_frame(const Bits& frame)
{
    FrameFields fields;
    for (int i = 0; i < output_cluster_count; ++i)
        fields.words[i] = get_field(frame, 64 * i, 64);
    for (int l = 0; l < layer_count; ++l)
        fields.layer_sums[l] = uint32_t(get_field(frame, 1024 + 13 * l, 13));
    fields.em_sum = uint32_t(get_field(frame, 1206, 16));
    fields.hadronic_sum = uint32_t(get_field(frame, 1222, 16));
    fields.total_sum = uint32_t(get_field(frame, 1238, 17));
    fields.unlinked_sum = uint32_t(get_field(frame, 1255, 17));
    fields.count2d = uint32_t(get_field(frame, 1272, 9));
    fields.count3d = uint32_t(get_field(frame, 1281, 7));
    fields.unlinked_count = uint32_t(get_field(frame, 1288, 7));
    fields.overflow2d = frame[1295];
    fields.overflow3d = frame[1296];
    for (int p = 0; p < pair_count; ++p)
        fields.alignment[p] = frame[1297 + p];
    for (int l = 0; l < layer_count; ++l)
        fields.crc_error[l] = frame[1325 + l];
    fields.event_number = uint32_t(get_field(frame, 1339, 24));
    return fields;
}

std::array<Bits, output_pair_count> serialize_frame(const Bits& frame)
{
    std::array<Bits, output_pair_count> pairs;
    for (int p = 0; p < output_pair_count; ++p)
        for (int w = 0; w < frame_word_count; ++w)
            for (int b = 0; b < 4; ++b)
                pairs[p].push_back(frame[24 * w + 4 * p + b]);
    return pairs;
}

Bits deserialize_frame(const std::array<Bits, output_pair_count>& pairs)
{
    Bits frame(frame_bits, 0);
    for (int p = 0; p < output_pair_count; ++p) {
        if (pairs[p].size() != pair_frame_bits)
            throw Error("output pair stream is not 288 bits");
        for (int w = 0; w < frame_word_count; ++w)
            for (int b = 0; b < 4; ++b)
                frame[24 * w + 4 * p + b] = pairs[p][4 * w + b];
    }
    return frame;
}

EventResult process_layers(const std::array<LayerInput, layer_count>& inputs, const Geometry& geometry,
                           const Settings& settings)
{
    EventResult result;
    result.inputs = inputs;
    FrameFields& fields = result.fields;

    // cell rules and clustering
    for (int l = 0; l < layer_count; ++l) {
        std::vector<Cell> cells;
        if (!inputs[l].emptied()) {
            cells = layer_cells(inputs[l].slots);
            result.rejected[l] = !cells_accepted(cells);
            if (result.rejected[l])
                cells.clear();
        }
        result.layers[l] = cluster_layer(l, cells, geometry[l]);
        fields.layer_sums[l] = result.layers[l].sum;
        (l < em_layer_count ? fields.em_sum : fields.hadronic_sum) += result.layers[l].sum;
        fields.alignment[2 * l] = inputs[l].alignment[0];
        fields.alignment[2 * l + 1] = inputs[l].alignment[1];
        fields.crc_error[l] = inputs[l].crc_error || result.rejected[l];
    }
    fields.total_sum = fields.em_sum + fields.hadronic_sum;

    // sorter and linker
    result.sorted = sort_records(result.layers);
    fields.count2d = uint32_t(result.sorted.count);
    fields.overflow2d = result.sorted.overflow;
    result.linked = link_records(result.sorted.records, settings.cone_radius, settings.seed_threshold);
    fields.count3d = uint32_t(result.linked.entries.size());
    fields.overflow3d = fields.count3d > output_cluster_count;
    fields.unlinked_sum = result.linked.unlinked_sum;
    fields.unlinked_count = uint32_t(result.linked.unlinked_count);

    // finalize
    std::vector<int> top = top_entries(result.linked.entries);
    for (size_t i = 0; i < top.size(); ++i)
        fields.words[i] = finalize_entry(result.linked.entries[top[i]], settings.electron).pack();
    result.frame = assemble_frame(fields);
    return result;
}

EventResult process_pairs(const std::array<Bits, pair_count>& pairs, const Geometry& geometry,
                          const Settings& settings)
{
    std::array<LayerInput, layer_count> inputs;
    for (int l = 0; l < layer_count; ++l)
        inputs[l] = decode_layer(pairs[2 * l], pairs[2 * l + 1]);
    return process_layers(inputs, geometry, settings);
}

}  // namespace calo
