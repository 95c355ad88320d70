#!/bin/bash
# Each planted fault must make the unit tests or a case check fail.
# usage: model/tests/mutants.sh BUILD_FOLDER
set -u
work=$1/mutants
rm -rf "$work"
mkdir -p "$work"
status=0

# unchanged objects are built once, a mutant recompiles only its own file
mkdir -p "$work/base"
for source in $(ls model/*.cpp model/tests/*.cpp | grep -v calo_model.cpp); do
    g++ -std=c++17 -O0 -Imodel -c "$source" -o "$work/base/$(basename "$source" .cpp).o" || exit 1
done

mutant() {
    local name=$1 file=$2 from=$3 to=$4
    local copy=$work/$name
    mkdir -p "$copy"
    sed "s/$from/$to/" "model/$file" > "$copy/$file"
    if cmp -s "model/$file" "$copy/$file"; then
        echo "mutant $name: pattern not found in $file"
        status=1
        return
    fi
    local object=${file%.cpp}.o
    if ! g++ -std=c++17 -O0 -Imodel -c "$copy/$file" -o "$copy/$object" > "$copy/build.log" 2>&1 ||
        ! g++ -o "$copy/tests_bin" "$copy/$object" $(ls "$work"/base/*.o | grep -v "/$object\$") >> "$copy/build.log" 2>&1; then
        echo "mutant $name: does not build"
        status=1
        return
    fi
    if "$copy/tests_bin" > "$copy/run.log" 2>&1; then
        echo "mutant $name: tests pass but must fail"
        status=1
    else
        echo "mutant $name: $(grep -c '^FAIL' "$copy/run.log") tests fail as they must ($(tail -1 "$copy/run.log"))"
    fi
}

# seed and tie rules
mutant tie_direction cluster.cpp 'direction < 3' 'direction <= 3'
mutant parent_tie cluster.cpp 'e > parent_energy' 'e >= parent_energy'
mutant rank_tie cluster.cpp 'opened\[a\].seed > opened\[b\].seed' 'opened[a].seed < opened[b].seed'
mutant sort_layer cluster.cpp 'a.layer < b.layer' 'a.layer > b.layer'

# cell order and address rules, and the order in which the generator sends
mutant order_rule link.cpp 'cell_key(cells\[i\]) >= cell_key(cells\[i - 1\])' 'cells[i].energy > cells[i - 1].energy'
mutant order_first link.cpp 'cell_key(cells\[i - 1\])' 'cell_key(cells[0])'
mutant address_rule link.cpp 'if (seen\[cells\[i\].address\])' 'if (false)'
mutant slot_order link.cpp 'slots\[decoding_order\[position\]\]' 'slots[position]'
mutant reject_flag frame.cpp 'inputs\[l\].crc_error || result.rejected\[l\]' 'inputs[l].crc_error'
mutant send_order link.cpp 'return cell_key(a) > cell_key(b);' 'return cell_key(a) < cell_key(b);'
mutant flagged_checked frame.cpp 'if (!inputs\[l\].emptied()) {' 'if (true) {'

# arithmetic
mutant crc_init link.cpp 'uint16_t crc = 0xFFFF' 'uint16_t crc = 0x0000'
mutant division_round linker.cpp '(16 + e)' '(15 + e)'
mutant axis_truncate linker.cpp '-((-difference + (1 << shift) - 1) >> shift)' '-((-difference) >> shift)'
mutant shift_limit linker.cpp 'k > 7 ? 7' 'k > 6 ? 6'
mutant cone_edge linker.cpp 'distance <= radius' 'distance < radius'
mutant entry_tie linker.cpp 'distance < nearest_distance' 'distance <= nearest_distance'
mutant width_shift frame.cpp 'variance >> 4' 'variance >> 3'
mutant frame_field frame.cpp 'put_field(frame, 1288, 7' 'put_field(frame, 1289, 6'
mutant overflow_2d cluster.cpp 'list.count > sorted_limit' 'list.count >= sorted_limit'
mutant overflow_3d frame.cpp 'fields.count3d > output_cluster_count' 'fields.count3d >= output_cluster_count'
mutant serializer frame.cpp 'frame\[24 \* w + 4 \* p + b\]);' 'frame[24 * w + 4 * p + 3 - b]);'
mutant width_guard frame.cpp 'product < square' 'product > square'
mutant product_64 linker.cpp 'static_cast<unsigned __int128>(num) \* reciprocal(den)' 'static_cast<unsigned __int128>(num * reciprocal(den))'

# the second implementation without one of the cell rules must disagree with
# the badcrc case, which breaks each rule in a layer with a good CRC
crosscheck_mutant() {
    local name=$1 from=$2 to=$3
    local copy=$work/crosscheck_$name.py
    sed "s/$from/$to/" model/tests/crosscheck.py > "$copy"
    if cmp -s model/tests/crosscheck.py "$copy"; then
        echo "crosscheck mutant $name: pattern not found"
        status=1
    elif python3 "$copy" tests/cases/model/badcrc > "$work/crosscheck_$name.log" 2>&1 ||
        ! grep -q "^frame $4 differs" "$work/crosscheck_$name.log"; then
        echo "crosscheck mutant $name: badcrc passes or fails elsewhere but must fail in frame $4"
        status=1
    else
        echo "crosscheck mutant $name: fails as it must ($(tail -1 "$work/crosscheck_$name.log"))"
    fi
}
crosscheck_mutant order 'keys\[i\] < keys\[i - 1\]' 'keys[i] <= keys[i - 1] or True' 3
crosscheck_mutant address 'distinct = len' 'distinct = True or len' 4

# frame checker on received frames: good ones pass, a changed bit and a skipped event number fail
case=tests/cases/model/smoke
python3 - "$case/frames.hex" "$work" <<'EOF'
import sys
def crc16(bits):
    crc = 0xFFFF
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc
def frame_hex(bits):
    return "".join("%x" % int("".join(map(str, bits[i:i + 4])), 2) for i in range(0, len(bits), 4))
lines = [l.strip() for l in open(sys.argv[1]) if l.strip() and not l.startswith("//")]
frames = [[int(b) for c in line for b in format(int(c, 16), "04b")] for line in lines]
def numbered(frames, skip):
    out = []
    for i, frame in enumerate(frames):
        frame = frame[:]
        number = 0xFFFFF0 + i + (1 if skip and i >= 5 else 0)
        frame[1339:1363] = [int(b) for b in format(number & 0xFFFFFF, "024b")]
        frame[1712:1728] = [int(b) for b in format(crc16(frame[:1712]), "016b")]
        out.append(frame)
    return out
good = numbered(frames, False)
open(sys.argv[2] + "/received_good.hex", "w").write("".join(frame_hex(f) + "\n" for f in good))
bad = [f[:] for f in good]
bad[3][1290] ^= 1
bad[3][1712:1728] = [int(b) for b in format(crc16(bad[3][:1712]), "016b")]
open(sys.argv[2] + "/received_bit.hex", "w").write("".join(frame_hex(f) + "\n" for f in bad))
open(sys.argv[2] + "/received_number.hex", "w").write("".join(frame_hex(f) + "\n" for f in numbered(frames, True)))
bad = [f[:] for f in good]
bad[7][1712] ^= 1
open(sys.argv[2] + "/received_crc.hex", "w").write("".join(frame_hex(f) + "\n" for f in bad))
EOF
bin=$1/calo_model
if "$bin" check "$case" "$work/received_good.hex" > "$work/check_good.log"; then
    echo "check: good frames pass ($(tail -1 "$work/check_good.log"))"
else
    echo "check: good frames fail"
    status=1
fi
for bad in bit:unlinked_count number:event_number crc:frame_crc; do
    file=received_${bad%%:*}
    if ! "$bin" check "$case" "$work/$file.hex" > "$work/$file.log" 2>&1 && grep -q " ${bad#*:}" "$work/$file.log"; then
        echo "check: $file.hex fails as it must ($(head -1 "$work/$file.log"))"
    else
        echo "check: $file.hex passes or fails for another reason"
        status=1
    fi
done

# a changed expected frame fails the case check
mkdir -p "$work/case"
cp "$case"/* "$work/case/"
python3 - "$work/case/frames.hex" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split("\n")
line = lines[4]
lines[4] = line[:100] + ("1" if line[100] == "0" else "0") + line[101:]
open(sys.argv[1], "w").write("\n".join(lines))
EOF
if cmp -s "$case/frames.hex" "$work/case/frames.hex" || "$bin" run "$work/case" > "$work/run_bad.log" 2>&1 ||
    ! grep -q "frame 3: word6" "$work/run_bad.log"; then
    echo "run: changed frames.hex passes but must fail"
    status=1
else
    echo "run: changed frames.hex fails as it must ($(head -1 "$work/run_bad.log"))"
fi
if python3 model/tests/crosscheck.py "$work/case" > "$work/crosscheck_bad.log" 2>&1 ||
    ! grep -q "frame 3 differs" "$work/crosscheck_bad.log"; then
    echo "crosscheck: changed frames.hex passes but must fail"
    status=1
else
    echo "crosscheck: changed frames.hex fails as it must ($(tail -1 "$work/crosscheck_bad.log"))"
fi
exit $status
