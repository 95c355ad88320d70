// Command line of the model
#include "calo.h"

#include <cstdio>
#include <cstring>
#include <iostream>

using namespace calo;

namespace {

const char* usage =
    "usage:\n"
    "  calo_model generate --out FOLDER [options]   write a case folder\n"
    "      --events N             events (20)\n"
    "      --seed S               generator seed (1)\n"
    "      --heavy                more than 64 2D and more than 16 3D clusters per event\n"
    "      --isolated-shower      32 isolated cells of 20, then a 14-layer shower of 19\n"
    "      --duplicates N         empty slots per event that repeat the address of a cell (0)\n"
    "      --geometry FOLDER      geometry tables (tests/cases/geometry)\n"
    "      --cone-radius R        cone radius register (96)\n"
    "      --seed-threshold T     seed threshold register (12)\n"
    "      --electron rule|random electron table (rule)\n"
    "      --bad-crc EVENT:LAYER  flip the last CRC bit of a layer in one event\n"
    "      --bad-marker EVENT:PAIR flip the last marker bit of a pair in one event\n"
    "      --bad-order EVENT:LAYER swap the last two cells of a layer in one event\n"
    "      --repeat-address EVENT:LAYER give a later cell an earlier address, keys still falling\n"
    "      --plant LAYER:CELL:E   force a cell energy in every event\n"
    "      --repeat               send the first event in every slot\n"
    "      --false-lock LAYER     repeated event with the marker elsewhere on both pairs of LAYER\n"
    "  calo_model run CASE                 recompute the frames from pairs.hex and compare\n"
    "  calo_model check CASE FRAMES        check frames received from the image\n"
    "  calo_model deserialize PAIRS FRAMES rebuild frames from output pair streams\n"
    "  calo_model check-geometry FOLDER    check every layer table for symmetry and tie order\n";

std::pair<int, int> two_numbers(const std::string& text)
{
    int a, b;
    char tail;
    if (std::sscanf(text.c_str(), "%d:%d%c", &a, &b, &tail) != 2)
        throw Error("expected A:B, got '" + text + "'");
    return {a, b};
}

int generate(int argc, char** argv)
{
    CaseOptions options;
    std::string electron = "rule";
    for (int i = 2; i < argc; ++i) {
        int start = i;
        std::string option = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                throw Error(option + " needs a value");
            return argv[++i];
        };
        if (option == "--out")
            options.folder = value();
        else if (option == "--events")
            options.events = std::stoi(value());
        else if (option == "--seed")
            options.generator.seed = std::stoull(value());
        else if (option == "--heavy")
            options.generator.heavy = true;
        else if (option == "--isolated-shower")
            options.generator.isolated_shower = true;
        else if (option == "--duplicates")
            options.generator.duplicates = std::stoi(value());
        else if (option == "--geometry")
            options.geometry_folder = value();
        else if (option == "--cone-radius")
            options.settings.cone_radius = std::stoi(value());
        else if (option == "--seed-threshold")
            options.settings.seed_threshold = std::stoi(value());
        else if (option == "--electron")
            electron = value();
        else if (option == "--bad-crc") {
            auto numbers = two_numbers(value());
            if (numbers.second < 0 || numbers.second >= layer_count)
                throw Error("no layer " + std::to_string(numbers.second));
            options.bad_crc.push_back({numbers.first, numbers.second});
        } else if (option == "--bad-marker") {
            auto numbers = two_numbers(value());
            if (numbers.second < 0 || numbers.second >= pair_count)
                throw Error("no pair " + std::to_string(numbers.second));
            options.bad_marker.push_back({numbers.first, numbers.second});
        } else if (option == "--bad-order" || option == "--repeat-address") {
            auto numbers = two_numbers(value());
            if (numbers.second < 0 || numbers.second >= layer_count)
                throw Error("no layer " + std::to_string(numbers.second));
            (option == "--bad-order" ? options.bad_order : options.repeated_address)
                .push_back({numbers.first, numbers.second});
        } else if (option == "--plant") {
            int layer, cell, energy;
            char tail;
            std::string text = value();
            if (std::sscanf(text.c_str(), "%d:%d:%d%c", &layer, &cell, &energy, &tail) != 3 || layer < 0 ||
                layer >= layer_count || cell < 0 || cell >= cell_count || energy < 0 || energy > 255)
                throw Error("bad --plant " + text);
            options.generator.plants.push_back({layer, cell, energy});
        } else if (option == "--repeat")
            options.repeat = true;
        else if (option == "--false-lock") {
            options.false_lock_layer = std::stoi(value());
            if (options.false_lock_layer < 0 || options.false_lock_layer >= layer_count)
                throw Error("no layer " + std::to_string(options.false_lock_layer));
        } else
            throw Error("unknown option " + option);
        if (option != "--out")
            for (int j = start; j <= i; ++j)
                options.command += std::string(" ") + argv[j];
    }
    if (options.folder.empty())
        throw Error("generate needs --out");
    if (options.events < 1)
        throw Error("--events must be at least 1");
    if (electron != "rule" && electron != "random")
        throw Error("--electron is rule or random");
    options.random_electron = electron == "random";
    options.command = "generate" + options.command;
    write_case(options);
    return 0;
}

std::vector<std::string> checked_lines(const std::string& path, size_t count)
{
    std::vector<std::string> lines = read_hex_lines(path);
    if (lines.size() != count)
        throw Error(path + ": " + std::to_string(lines.size()) + " lines, expected " + std::to_string(count));
    return lines;
}

int run(const std::string& folder)
{
    CaseConfig config = read_case_config(folder);
    Geometry geometry = load_geometry(config.geometry_folder);
    std::vector<std::string> pairs = checked_lines(folder + "/pairs.hex", size_t(config.events) * pair_count);
    std::vector<std::string> layers = checked_lines(folder + "/layers.hex", size_t(config.events) * layer_count);
    std::vector<std::string> expected = checked_lines(folder + "/frames.hex", size_t(config.events));

    std::vector<std::string> frames;
    int layer_mismatches = 0, emptied = 0, rejected = 0, fallbacks = 0;
    for (int event = 0; event < config.events; ++event) {
        std::array<Bits, pair_count> streams;
        for (int p = 0; p < pair_count; ++p)
            streams[p] = from_hex(pairs[size_t(event) * pair_count + p], pair_frame_bits);
        EventResult result = process_pairs(streams, geometry, config.settings);
        frames.push_back(to_hex(result.frame));
        for (const LayerClusters& layer : result.layers)
            fallbacks += int(layer.fallback_seeds.size());
        for (int l = 0; l < layer_count; ++l) {
            Bits payload = result.inputs[l].emptied() ? Bits(payload_bits, 0)
                                                      : join_pairs(streams[2 * l], streams[2 * l + 1]);
            emptied += result.inputs[l].emptied();
            rejected += result.rejected[l];
            if (to_hex(payload) != layers[size_t(event) * layer_count + l])
                ++layer_mismatches;
        }
    }
    int mismatches = 0;
    for (int event = 0; event < config.events; ++event)
        if (frames[event] != expected[event]) {
            if (++mismatches <= 20)
                std::cout << "frame " << event << ":"
                          << frame_differences(from_hex(expected[event], frame_bits),
                                               from_hex(frames[event], frame_bits))
                          << '\n';
        }
    std::cout << folder << ": " << config.events << " events, " << emptied << " layers emptied by their link flags, "
              << rejected << " rejected by the cell rules, " << fallbacks
              << " fallback seeds, " << mismatches << " frame mismatches, " << layer_mismatches
              << " layer mismatches\n";
    return mismatches || layer_mismatches ? 1 : 0;
}

int check(const std::string& folder, const std::string& received_path)
{
    CaseConfig config = read_case_config(folder);
    std::vector<std::string> expected = checked_lines(folder + "/frames.hex", size_t(config.events));
    std::vector<std::string> received = read_hex_lines(received_path);
    int mismatches = 0;
    std::vector<std::string> messages = check_frames(expected, received, mismatches);
    for (const std::string& message : messages)
        std::cout << message << '\n';
    std::cout << received.size() << " frames checked, " << mismatches << " mismatches\n";
    return mismatches ? 1 : 0;
}

int deserialize(const std::string& input, const std::string& output)
{
    std::vector<std::string> lines = read_hex_lines(input);
    if (lines.empty() || lines.size() % output_pair_count)
        throw Error(input + ": line count is not a multiple of 6");
    FILE* out = std::fopen(output.c_str(), "w");
    if (!out)
        throw Error("cannot write " + output);
    for (size_t first = 0; first < lines.size(); first += output_pair_count) {
        std::array<Bits, output_pair_count> pairs;
        for (int p = 0; p < output_pair_count; ++p)
            pairs[p] = from_hex(lines[first + p], pair_frame_bits);
        std::fprintf(out, "%s\n", to_hex(deserialize_frame(pairs)).c_str());
    }
    if (std::fclose(out) != 0)
        throw Error("write failed on " + output);
    return 0;
}

int check_geometry_folder(const std::string& folder)
{
    Geometry geometry = load_geometry(folder);
    int faults = 0;
    for (int l = 0; l < layer_count; ++l)
        for (const std::string& fault : check_geometry(geometry[l])) {
            std::cout << "layer " << l << ": " << fault << '\n';
            ++faults;
        }
    std::cout << folder << ": " << faults << " table faults\n";
    return faults ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv)
{
    try {
        std::string command = argc > 1 ? argv[1] : "";
        if (command == "generate")
            return generate(argc, argv);
        if (command == "run" && argc == 3)
            return run(argv[2]);
        if (command == "check" && argc == 4)
            return check(argv[2], argv[3]);
        if (command == "deserialize" && argc == 4)
            return deserialize(argv[2], argv[3]);
        if (command == "check-geometry" && argc == 3)
            return check_geometry_folder(argv[2]);
        std::cerr << usage;
        return 2;
    } catch (const std::exception& error) {
        std::cerr << "calo_model: " << error.what() << '\n';
        return 1;
    }
}
