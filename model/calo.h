// Bit-exact model of the sector trigger path
#pragma once

#include <array>
#include <cstdint>
#include <stdexcept>
#include <string>
#include <utility>
#include <vector>

namespace calo {

constexpr int layer_count = 14;
constexpr int em_layer_count = 8;
constexpr int pair_count = 28;
constexpr int slot_count = 32;
constexpr int cell_count = 512;
constexpr int pair_frame_bits = 288;
constexpr int pair_payload_bits = 280;
constexpr int payload_bits = 560;
constexpr int cell_bits = 544;
constexpr int frame_bits = 1728;
constexpr int frame_word_count = 72;
constexpr int frame_word_bits = 24;
constexpr int output_pair_count = 6;
constexpr int sorted_limit = 64;
constexpr int entry_limit = 64;
constexpr int output_cluster_count = 16;
constexpr unsigned pair_marker = 0xE4;
constexpr unsigned frame_marker = 0xC5A3;

struct Error : std::runtime_error {
    using std::runtime_error::runtime_error;
};

// Bit strings in transmission order, one bit per element
using Bits = std::vector<uint8_t>;

void put_field(Bits& bits, int first, int width, uint64_t value);
uint64_t get_field(const Bits& bits, int first, int width);
std::string to_hex(const Bits& bits);
Bits from_hex(const std::string& text, int width);
uint16_t crc16(const Bits& bits, int first, int count);

// Link format
struct Slot {
    uint16_t address = 0;
    uint8_t energy = 0;
};
using LayerSlots = std::array<Slot, slot_count>;

struct Cell {
    uint16_t address;
    uint8_t energy;
};

struct LayerInput {
    LayerSlots slots{};
    bool alignment[2] = {false, false};
    bool crc_error = false;
    bool emptied() const { return alignment[0] || alignment[1] || crc_error; }
};

// Slots in the order in which the receivers decode them: 0, 1, 17, 2, 18 .. 15, 31, 16
constexpr std::array<int, slot_count> decoding_order = [] {
    std::array<int, slot_count> order{};
    order[0] = 0;
    for (int k = 1; k < 16; ++k) {
        order[2 * k - 1] = k;
        order[2 * k] = 16 + k;
    }
    order[slot_count - 1] = 16;
    return order;
}();

inline uint32_t cell_key(const Cell& cell) { return uint32_t(cell.energy) << 9 | (cell.address & 0x1FF); }

Bits encode_payload(const LayerSlots& slots);
LayerSlots payload_slots(const Bits& payload);
bool payload_crc_good(const Bits& payload);
std::array<Bits, 2> pair_frames(const Bits& payload);
Bits join_pairs(const Bits& even, const Bits& odd);
LayerInput decode_layer(const Bits& even, const Bits& odd);
std::vector<Cell> layer_cells(const LayerSlots& slots);
bool cells_accepted(const std::vector<Cell>& cells);
void place_cells(LayerSlots& slots, std::vector<Cell> cells, std::vector<int> free_slots);
void break_order(LayerSlots& slots);
void repeat_address(LayerSlots& slots);
std::vector<int> false_marker_offsets(const Bits& pair);

// Geometry
struct GeometryEntry {
    bool present[6] = {};
    uint16_t neighbor[6] = {};
    uint16_t u = 0;
    uint16_t v = 0;
};
using LayerGeometry = std::array<GeometryEntry, cell_count>;
using Geometry = std::array<LayerGeometry, layer_count>;

GeometryEntry parse_geometry_entry(const std::string& hex);
std::string geometry_entry_hex(const GeometryEntry& entry);
Geometry load_geometry(const std::string& folder);
std::vector<std::string> check_geometry(const LayerGeometry& table);

// Clustering
struct Record2D {
    int layer = 0;
    uint32_t energy = 0;
    uint64_t su = 0, sv = 0, suu = 0, svv = 0;
    uint16_t seed = 0;
    int rank = 0;
};

struct LayerClusters {
    std::vector<Record2D> ranked;
    uint32_t sum = 0;
    std::array<int, cell_count> cluster_of;  // rank of the cluster a cell joined, -1 if none
    std::vector<uint16_t> fallback_seeds;
};

bool dominates(const LayerGeometry& table, const std::array<uint32_t, cell_count>& energy,
               int cell, int direction);
LayerClusters cluster_layer(int layer, const std::vector<Cell>& cells, const LayerGeometry& table);

// Sorter
struct SortedList {
    std::vector<Record2D> records;
    int count = 0;
    bool overflow = false;
};

SortedList sort_records(const std::array<LayerClusters, layer_count>& layers);

// Division
int bit_length(uint64_t value);
uint32_t reciprocal(uint64_t den);
uint64_t divide(uint64_t num, uint64_t den, uint64_t qmax);

// Linker
struct Entry3D {
    int au = 0, av = 0;
    uint32_t s = 0;
    uint64_t su = 0, sv = 0, suu = 0, svv = 0;
    uint32_t eem = 0;
};

struct LinkResult {
    std::vector<Entry3D> entries;
    uint32_t unlinked_sum = 0;
    int unlinked_count = 0;
    std::vector<int> joined;  // per record: entry index, or -1 if unlinked
    std::vector<std::pair<int, int>> axis_after;  // per record: axis of that entry after it
};

int join_shift(uint32_t s, uint32_t e);
int axis_step(int axis, int position, int shift);
LinkResult link_records(const std::vector<Record2D>& records, int radius, int threshold);

// Finalize and output frame
using ElectronTable = std::array<uint8_t, 4096>;

struct ClusterWord {
    uint32_t s = 0;
    uint32_t u = 0, v = 0;
    uint32_t width_u = 0, width_v = 0;
    uint32_t em = 0;
    bool electron = false;
    uint64_t pack() const;
};

struct FrameFields {
    std::array<uint64_t, output_cluster_count> words{};
    std::array<uint32_t, layer_count> layer_sums{};
    uint32_t em_sum = 0, hadronic_sum = 0, total_sum = 0;
    uint32_t unlinked_sum = 0;
    uint32_t count2d = 0, count3d = 0, unlinked_count = 0;
    bool overflow2d = false, overflow3d = false;
    std::array<bool, pair_count> alignment{};
    std::array<bool, layer_count> crc_error{};  // payload flag, frame bits 1325 to 1338
    uint32_t event_number = 0;
};

ClusterWord finalize_entry(const Entry3D& entry, const ElectronTable& electron);
std::vector<int> top_entries(const std::vector<Entry3D>& entries);
Bits frame_body(const FrameFields& fields);
Bits assemble_frame(const FrameFields& fields);
bool frame_crc_good(const Bits& frame);
std::array<Bits, output_pair_count> serialize_frame(const Bits& frame);
Bits deserialize_frame(const std::array<Bits, output_pair_count>& pairs);
FrameFields parse_frame(const Bits& frame);

// Whole event
struct Settings {
    int cone_radius = 96;
    int seed_threshold = 12;
    ElectronTable electron{};
};

struct EventResult {
    std::array<LayerInput, layer_count> inputs;
    std::array<bool, layer_count> rejected{};  // accepted by the receivers, refused by the cell rules
    std::array<LayerClusters, layer_count> layers;
    SortedList sorted;
    LinkResult linked;
    FrameFields fields;
    Bits frame;
};

EventResult process_layers(const std::array<LayerInput, layer_count>& inputs, const Geometry& geometry,
                           const Settings& settings);
EventResult process_pairs(const std::array<Bits, pair_count>& pairs, const Geometry& geometry,
                          const Settings& settings);

// Event generator
struct GeneratorOptions {
    uint64_t seed = 1;
    bool heavy = false;
    bool isolated_shower = false;
    int duplicates = 0;  // empty slots that repeat the address of a cell
    struct Plant {
        int layer;
        int address;
        int energy;
    };
    std::vector<Plant> plants;
};

using EventSlots = std::array<LayerSlots, layer_count>;

EventSlots generate_event(const GeneratorOptions& options, uint64_t index, const Geometry& geometry,
                          const Settings& settings);
ElectronTable electron_rule_table();
ElectronTable electron_random_table(uint64_t seed);

// Case folders
struct CaseOptions {
    std::string folder;
    std::string geometry_folder = "tests/cases/geometry";
    int events = 20;
    bool repeat = false;
    int false_lock_layer = -1;
    bool random_electron = false;
    struct Corruption {
        int event;
        int index;
    };
    std::vector<Corruption> bad_crc;     // index is the layer
    std::vector<Corruption> bad_marker;  // index is the pair
    std::vector<Corruption> bad_order;   // index is the layer
    std::vector<Corruption> repeated_address;  // index is the layer
    GeneratorOptions generator;
    Settings settings;
    std::string command;
};

struct CaseConfig {
    int events = 0;
    Settings settings;
    std::string geometry_folder;
};

void write_case(const CaseOptions& options);
CaseConfig read_case_config(const std::string& folder);
std::vector<std::string> read_hex_lines(const std::string& path);
std::string frame_differences(const Bits& expected, const Bits& received);
std::vector<std::string> check_frames(const std::vector<std::string>& expected,
                                      const std::vector<std::string>& received, int& mismatches);

}  // namespace calo
