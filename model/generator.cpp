// Event generator
#include "calo.h"

#include <algorithm>
#include <cstdlib>

namespace calo {

namespace {

// splitmix64, so that a seed gives the same events with every compiler and library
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

uint64_t event_seed(uint64_t seed, uint64_t index, uint64_t attempt)
{
    Random random(seed);
    uint64_t value = random.next() ^ (index * 0xD1B54A32D192ED03ull);
    Random mixed(value ^ (attempt * 0x8CB92BA72F3D8DD7ull));
    return mixed.next();
}

// Longitudinal profiles in thousandths of the shower energy per layer
const int em_profile[layer_count] = {50, 110, 160, 180, 160, 120, 80, 50, 30, 20, 15, 10, 10, 5};
const int hadronic_profile[layer_count] = {10, 10, 15, 15, 20, 20, 25, 25, 130, 190, 190, 150, 110, 90};

using Deposits = std::array<std::array<uint32_t, cell_count>, layer_count>;

struct Shower {
    int cell;
    bool hadronic;
    uint32_t energy;
};

std::vector<int> ring_two(const LayerGeometry& table, int center)
{
    std::vector<int> inner = {center}, ring;
    for (int d = 0; d < 6; ++d)
        if (table[center].present[d])
            inner.push_back(table[center].neighbor[d]);
    for (size_t i = 1; i < inner.size(); ++i)
        for (int d = 0; d < 6; ++d) {
            int cell = table[inner[i]].neighbor[d];
            if (table[inner[i]].present[d] && std::find(inner.begin(), inner.end(), cell) == inner.end() &&
                std::find(ring.begin(), ring.end(), cell) == ring.end())
                ring.push_back(cell);
        }
    return ring;
}

void deposit_shower(Deposits& deposits, const Geometry& geometry, Random& random, const Shower& shower)
{
    const int* profile = shower.hadronic ? hadronic_profile : em_profile;
    int preferred = int(random.below(6));
    int center = shower.cell;
    for (int l = 0; l < layer_count; ++l) {
        const LayerGeometry& table = geometry[l];
        uint32_t layer_energy = shower.energy * profile[l] / 1000 * (85 + random.below(31)) / 100;

        // hadronic showers wander by a cell now and then in the back layers
        if (shower.hadronic && l >= 10 && random.below(4) == 0) {
            int d = int(random.below(6));
            if (table[center].present[d])
                center = table[center].neighbor[d];
        }

        int center_share = shower.hadronic ? 400 : 700;
        int preferred_share = 120;
        int side_share = shower.hadronic ? 60 : 36;
        deposits[l][center] += layer_energy * center_share / 1000;
        for (int d = 0; d < 6; ++d)
            if (table[center].present[d])
                deposits[l][table[center].neighbor[d]] +=
                    layer_energy * (d == preferred ? preferred_share : side_share) / 1000;
        if (shower.hadronic) {
            std::vector<int> ring = ring_two(table, center);
            for (int cell : ring)
                deposits[l][cell] += layer_energy * 180 / 1000 / 12;
        }
    }
}

int distance(const Geometry& geometry, int a, int b)
{
    const GeometryEntry& x = geometry[0][a];
    const GeometryEntry& y = geometry[0][b];
    return std::abs(int(x.u) - int(y.u)) + std::abs(int(x.v) - int(y.v));
}

EventSlots build_event(const GeneratorOptions& options, uint64_t seed, const Geometry& geometry,
                       const Settings& settings)
{
    Random random(seed);
    Deposits deposits{};

    // pile-up
    for (int l = 0; l < layer_count; ++l) {
        int count = options.heavy ? 6 + int(random.below(10)) : 3 + int(random.below(10));
        for (int i = 0; i < count; ++i) {
            int cell = int(random.below(cell_count));
            deposits[l][cell] += random.below(10) == 0 ? 5 + random.below(20) : 1 + random.below(5);
        }
    }

    // showers, placed apart by twice the cone radius
    std::vector<Shower> showers;
    int wanted = options.heavy ? 20 : int(random.below(6));
    int separation = 2 * settings.cone_radius + 16;
    for (int attempt = 0; int(showers.size()) < wanted && attempt < 2000; ++attempt) {
        int cell = int(random.below(cell_count));
        bool apart = true;
        for (const Shower& other : showers)
            apart &= distance(geometry, cell, other.cell) >= separation;
        if (!apart)
            continue;
        Shower shower;
        shower.cell = cell;
        shower.hadronic = random.below(2) == 1;
        if (options.heavy)
            shower.energy = shower.hadronic ? 500 + random.below(300) : 300 + random.below(200);
        else
            shower.energy = shower.hadronic ? 150 + random.below(1200) : 100 + random.below(900);
        showers.push_back(shower);
    }
    for (const Shower& shower : showers)
        deposit_shower(deposits, geometry, random, shower);

    // planted cells
    std::array<std::vector<int>, layer_count> planted;
    for (const auto& plant : options.plants) {
        deposits[plant.layer][plant.address] = uint32_t(plant.energy);
        std::vector<int>& list = planted[plant.layer];
        if (std::find(list.begin(), list.end(), plant.address) == list.end())
            list.push_back(plant.address);
    }

    // the 32 most energetic cells per layer, planted cells first
    EventSlots event{};
    for (int l = 0; l < layer_count; ++l) {
        std::vector<Cell> cells;
        for (int a : planted[l])
            cells.push_back({uint16_t(a), uint8_t(std::min<uint32_t>(255, deposits[l][a]))});
        std::vector<Cell> others;
        for (int a = 0; a < cell_count; ++a)
            if (deposits[l][a] > 0 && std::find(planted[l].begin(), planted[l].end(), a) == planted[l].end())
                others.push_back({uint16_t(a), uint8_t(std::min<uint32_t>(255, deposits[l][a]))});
        std::stable_sort(others.begin(), others.end(),
                         [](const Cell& a, const Cell& b) { return a.energy > b.energy; });
        for (const Cell& cell : others)
            if (cells.size() < slot_count)
                cells.push_back(cell);

        // random slots for the cells, filled in decoding order by falling key,
        // empty slots with a random address
        std::array<int, slot_count> order;
        for (int s = 0; s < slot_count; ++s)
            order[s] = s;
        for (int s = slot_count - 1; s > 0; --s)
            std::swap(order[s], order[random.below(s + 1)]);
        for (int s = 0; s < slot_count; ++s)
            event[l][s] = {uint16_t(random.below(cell_count)), 0};
        place_cells(event[l], cells, std::vector<int>(order.begin(), order.begin() + cells.size()));
    }

    // empty slots that repeat the address of a cell, which the address rule
    // must not count
    for (int i = 0; i < options.duplicates; ++i) {
        for (int attempt = 0; attempt < 50; ++attempt) {
            int l = int(random.below(layer_count));
            int source = int(random.below(slot_count));
            int target = int(random.below(slot_count));
            if (event[l][source].energy == 0 || event[l][target].energy != 0)
                continue;
            event[l][target].address = event[l][source].address;
            break;
        }
    }
    return event;
}

// 32 isolated cells of 20, then a 14-layer shower of 19 per layer, which
// needs a 33rd 3D entry
EventSlots isolated_shower_event()
{
    std::array<std::vector<Cell>, layer_count> cells;
    int index = 0;
    for (int row = 0; row < 16; row += 2)
        for (int column = 0; column < 32; column += 8)
            cells[index++ % layer_count].push_back({uint16_t(32 * row + column), 20});
    EventSlots event{};
    for (int l = 0; l < layer_count; ++l) {
        cells[l].push_back({uint16_t(32 * 7 + 4), 19});
        std::vector<int> slots(cells[l].size());
        for (size_t s = 0; s < slots.size(); ++s)
            slots[s] = int(s);
        place_cells(event[l], cells[l], slots);
    }
    return event;
}

}  // namespace

EventSlots generate_event(const GeneratorOptions& options, uint64_t index, const Geometry& geometry,
                          const Settings& settings)
{
    if (options.isolated_shower)
        return isolated_shower_event();
    for (uint64_t attempt = 0; attempt < 200; ++attempt) {
        EventSlots event = build_event(options, event_seed(options.seed, index, attempt), geometry, settings);
        if (!options.heavy)
            return event;
        std::array<LayerInput, layer_count> inputs;
        for (int l = 0; l < layer_count; ++l)
            inputs[l].slots = event[l];
        EventResult result = process_layers(inputs, geometry, settings);
        if (result.fields.count2d > sorted_limit && result.fields.count3d > output_cluster_count)
            return event;
    }
    throw Error("no heavy event found for event " + std::to_string(index));
}

// An electron has most of its energy in the EM layers and is narrow.
ElectronTable electron_rule_table()
{
    ElectronTable table{};
    for (int i = 0; i < 4096; ++i) {
        int em = i >> 8, width_u = (i >> 4) & 15, width_v = i & 15;
        table[i] = em >= 12 && width_u <= 3 && width_v <= 2;
    }
    return table;
}

ElectronTable electron_random_table(uint64_t seed)
{
    Random random(seed ^ 0x656C656374726F6Eull);
    ElectronTable table{};
    for (auto& entry : table)
        entry = random.next() >> 63;
    return table;
}

}  // namespace calo
