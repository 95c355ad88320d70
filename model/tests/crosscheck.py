#!/usr/bin/env python3
"""Second implementation of the trigger path, written from the specification
text, to compare with the frames and layer payloads of a case folder.

usage: crosscheck.py CASE [MAX_EVENTS]
"""

import sys


# slot 0, then slots k and 16 + k for k = 1 to 15, then slot 16
DECODING_ORDER = [0] + [slot for k in range(1, 16) for slot in (k, 16 + k)] + [16]


def hex_lines(path):
    lines = []
    for line in open(path):
        line = line.split("//")[0].strip()
        if line:
            lines.append(line)
    return lines


def to_bits(text, width):
    value = int(text, 16)
    if value >> width:
        raise ValueError("line wider than %d bits" % width)
    return format(value, "0%db" % width)


def crc16(bits):
    crc = 0xFFFF
    for bit in bits:
        top = (crc >> 15) ^ int(bit)
        crc = (crc << 1) & 0xFFFF
        if top:
            crc ^= 0x1021
    return crc


def div(num, den, qmax):
    e = den.bit_length()
    m = den * 1024 >> e
    r = ((1 << 27) - 1) // m
    return min(qmax, (num * r + (1 << (16 + e))) >> (17 + e))


def width(second, first, s):
    numerator = second * s - first * first
    if numerator < 0:
        return 0
    return min(255, div(numerator, s * s, (1 << 20) - 1) >> 4)


def shift_toward(axis, position, k):
    return axis + ((position - axis) >> k)  # Python shifts round towards minus infinity


def load_geometry(folder):
    layers = []
    for layer in range(14):
        table = []
        for line in hex_lines("%s/layer_%02d.hex" % (folder, layer)):
            entry = int(line, 16)
            neighbors = []
            for d in range(6):
                field = (entry >> (10 * d + 20)) & 0x3FF
                neighbors.append(field & 0x1FF if field & 0x200 else None)
            table.append((neighbors, (entry >> 10) & 0x3FF, entry & 0x3FF))
        assert len(table) == 512
        layers.append(table)
    return layers


def cluster(layer, cells, table):
    energy = dict(cells)

    def dominating(cell):
        found = []
        for d, other in enumerate(table[cell][0]):
            e = energy.get(other, 0) if other is not None else 0
            if e and (e > energy[cell] or (e == energy[cell] and d < 3)):
                found.append((d, other, e))
        return found

    owner = {}
    clusters = []
    for cell in sorted(energy, key=lambda c: (energy[c], c), reverse=True):
        parents = dominating(cell)
        parent = None
        if parents:
            best = max(e for d, other, e in parents)
            parent = min((d, other) for d, other, e in parents if e == best)[1]
        if parent is None or parent not in owner:
            owner[cell] = len(clusters)
            clusters.append({"layer": layer, "seed": cell, "e": 0, "su": 0, "sv": 0, "suu": 0, "svv": 0})
        else:
            owner[cell] = owner[parent]
        record = clusters[owner[cell]]
        e, u, v = energy[cell], table[cell][1], table[cell][2]
        record["e"] += e
        record["su"] += e * u
        record["sv"] += e * v
        record["suu"] += e * u * u
        record["svv"] += e * v * v
    clusters.sort(key=lambda r: (r["e"], r["seed"]), reverse=True)
    for rank, record in enumerate(clusters):
        record["rank"] = rank
    return clusters


def event_frame(pairs, geometry, radius, threshold, electron):
    frame = ["0"] * 1728

    def put(first, width, value):
        assert value >> width == 0
        frame[first:first + width] = format(value, "0%db" % width)

    records, sums, payloads = [], [], []
    for layer in range(14):
        even, odd = pairs[2 * layer], pairs[2 * layer + 1]
        payload = even[8:] + odd[8:]
        align = [even[:8] != "11100100", odd[:8] != "11100100"]
        bad_crc = not any(align) and crc16(payload[:544]) != int(payload[544:], 2)
        payload_flag = bad_crc
        cells = []
        if any(align) or bad_crc:
            payload = "0" * 560
        else:
            sent = []
            for s in DECODING_ORDER:
                address = int(payload[17 * s:17 * s + 9], 2)
                e = int(payload[17 * s + 9:17 * s + 17], 2)
                if e:
                    sent.append((address, e))
            keys = [(e, address) for address, e in sent]
            falling = all(keys[i] < keys[i - 1] for i in range(1, len(keys)))
            distinct = len(set(address for address, e in sent)) == len(sent)
            if falling and distinct:
                cells = sent
            else:
                payload_flag = True
        frame[1297 + 2 * layer] = "1" if align[0] else "0"
        frame[1298 + 2 * layer] = "1" if align[1] else "0"
        frame[1325 + layer] = "1" if payload_flag else "0"
        payloads.append(payload)
        sums.append(sum(e for a, e in cells))
        records += cluster(layer, cells, geometry[layer])

    layer_records = [[r for r in records if r["layer"] == layer] for layer in range(14)]
    records.sort(key=lambda r: (-r["e"], r["layer"], r["rank"]))
    count2d = len(records)
    records = records[:64]

    entries, links, unlinked_sum, unlinked_count = [], [], 0, 0
    for record in records:
        pu = div(record["su"], record["e"], 1023)
        pv = div(record["sv"], record["e"], 1023)
        best = None
        for index, entry in enumerate(entries):
            distance = abs(pu - entry["au"]) + abs(pv - entry["av"])
            if distance <= radius and (best is None or distance < best[0]):
                best = (distance, index)
        em = record["e"] if record["layer"] < 8 else 0
        if best is not None:
            entry = entries[best[1]]
            k = min(7, max(1, entry["s"].bit_length() - record["e"].bit_length() + 1))
            entry["au"] = shift_toward(entry["au"], pu, k)
            entry["av"] = shift_toward(entry["av"], pv, k)
            entry["s"] += record["e"]
            for name in ("su", "sv", "suu", "svv"):
                entry[name] += record[name]
            entry["eem"] += em
            links.append((best[1], entry["au"], entry["av"]))
        elif record["e"] >= threshold:
            entries.append({"au": pu, "av": pv, "s": record["e"], "su": record["su"], "sv": record["sv"],
                            "suu": record["suu"], "svv": record["svv"], "eem": em})
            links.append((len(entries) - 1, pu, pv))
        else:
            unlinked_sum += record["e"]
            unlinked_count += 1
            links.append((None, 0, 0))

    top = sorted(range(len(entries)), key=lambda j: (-entries[j]["s"], j))[:16]
    for slot, j in enumerate(top):
        entry = entries[j]
        s = entry["s"]
        u = div(entry["su"], s, 1023)
        v = div(entry["sv"], s, 1023)
        width_u = width(entry["suu"], entry["su"], s)
        width_v = width(entry["svv"], entry["sv"], s)
        em = div(entry["eem"] * 256, s, 255)
        bit = electron[(em >> 4) << 8 | (width_u >> 4) << 4 | width_v >> 4]
        word = s << 47 | u << 37 | v << 27 | width_u << 19 | width_v << 11 | em << 3 | bit << 2
        put(64 * slot, 64, word)

    for layer in range(14):
        put(1024 + 13 * layer, 13, sums[layer])
    put(1206, 16, sum(sums[:8]))
    put(1222, 16, sum(sums[8:]))
    put(1238, 17, sum(sums))
    put(1255, 17, unlinked_sum)
    put(1272, 9, count2d)
    put(1281, 7, len(entries))
    put(1288, 7, unlinked_count)
    put(1295, 1, int(count2d > 64))
    put(1296, 1, int(len(entries) > 16))
    put(1696, 16, 0xC5A3)
    put(1712, 16, crc16(frame[:1712]))
    stages = {"layer_records": layer_records, "sums": sums, "records": records, "count2d": count2d,
              "flags": frame[1297:1339], "entries": entries, "links": links, "unlinked": (unlinked_sum, unlinked_count)}
    return "".join(frame), payloads, stages


def pack(*fields):
    assert all(value >> width == 0 for width, value in fields)
    text = "".join(format(value, "0%db" % width) for width, value in fields)
    return format(int(text, 2), "0%dx" % ((len(text) + 3) // 4))


def record_hex(r):
    return pack((4, r["layer"]), (13, r["e"]), (23, r["su"]), (23, r["sv"]), (33, r["suu"]), (33, r["svv"]),
                (9, r["seed"]))


def stage_lines(frame, stages):
    """Lines of the output pair and intermediate files for one event."""
    lines = {}
    lines["outpairs"] = ["".join(frame[24 * w + 4 * p:24 * w + 4 * p + 4] for w in range(72)) for p in range(6)]
    lines["outpairs"] = [format(int(bits, 2), "072x") for bits in lines["outpairs"]]
    body = frame[:1339] + "0" * 389
    lines["words"] = [format(int(body[24 * w:24 * w + 24], 2), "06x") for w in range(72)]
    clusters = []
    for layer in range(14):
        records = stages["layer_records"][layer]
        clusters.append(pack((6, len(records)), (13, stages["sums"][layer])))
        clusters += [record_hex(r) for r in records] + ["0" * 35] * (32 - len(records))
    lines["clusters"] = clusters
    records = stages["records"]
    entries = stages["entries"]
    lines["table3d"] = [pack((7, len(entries)), (17, stages["unlinked"][0]), (7, stages["unlinked"][1]))]
    lines["table3d"] += [pack((17, e["s"]), (27, e["su"]), (27, e["sv"]), (37, e["suu"]), (37, e["svv"]),
                              (17, e["eem"])) for e in entries] + ["0" * 41] * (64 - len(entries))
    flags = stages["flags"]
    layer_flags = []
    for layer in range(14):
        layer_flags += [(1, int(flags[2 * layer])), (1, int(flags[2 * layer + 1])), (1, int(flags[28 + layer]))]
    header = [(9, stages["count2d"]), (1, int(stages["count2d"] > 64))]
    header += [(13, value) for value in stages["sums"]] + layer_flags + [(7, len(records))]
    lines["sorted"] = [pack(*header)] + [record_hex(r) for r in records] + ["0" * 35] * (64 - len(records))
    lines["links"] = [pack((1, 1), (1, 1), (6, j), (10, au), (10, av)) if j is not None else pack((1, 1), (1, 0), (26, 0))
                      for j, au, av in stages["links"]] + ["0" * 7] * (64 - len(records))
    return lines


def main():
    folder = sys.argv[1]
    limit = int(sys.argv[2]) if len(sys.argv) > 2 else None
    config = {}
    for line in open(folder + "/config.txt"):
        words = line.split()
        if len(words) >= 2:
            config[words[0]] = words[1]
    events = int(config["events"])
    if limit:
        events = min(events, limit)
    geometry = load_geometry(config["geometry"])
    electron = [int(line, 16) & 1 for line in hex_lines(folder + "/" + config["electron"])]
    assert len(electron) == 4096
    pairs = hex_lines(folder + "/pairs.hex")
    layers = hex_lines(folder + "/layers.hex")
    frames = hex_lines(folder + "/frames.hex")
    stage_files = {"outpairs": 6, "words": 72, "clusters": 14 * 33, "sorted": 65, "links": 64, "table3d": 65}
    stage_data = {name: hex_lines("%s/%s.hex" % (folder, name)) for name in stage_files}
    stage_errors = {name: 0 for name in stage_files}

    frame_errors = layer_errors = 0
    for event in range(events):
        streams = [to_bits(pairs[28 * event + p], 288) for p in range(28)]
        frame, payloads, stages = event_frame(streams, geometry, int(config["cone_radius"]),
                                      int(config["seed_threshold"]), electron)
        if frame != to_bits(frames[event], 1728):
            frame_errors += 1
            if frame_errors <= 5:
                wrong = [i for i in range(1728) if frame[i] != to_bits(frames[event], 1728)[i]]
                print("frame %d differs in bits %s" % (event, wrong[:12]))
        for layer in range(14):
            if payloads[layer] != to_bits(layers[14 * event + layer], 560):
                layer_errors += 1
        for name, lines in stage_lines(frame, stages).items():
            count = stage_files[name]
            if lines != stage_data[name][count * event:count * (event + 1)]:
                stage_errors[name] += 1
    stage_total = sum(stage_errors.values())
    print("%s: %d events, %d frame mismatches, %d layer mismatches, %d stage file mismatches"
          % (folder, events, frame_errors, layer_errors, stage_total))
    for name, count in stage_errors.items():
        if count:
            print("  %s.hex differs in %d events" % (name, count))
    sys.exit(1 if frame_errors or layer_errors or stage_total else 0)


if __name__ == "__main__":
    main()
