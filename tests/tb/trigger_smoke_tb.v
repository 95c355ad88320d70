// Trigger path from the layer cell streams to the framer output words, against the model
`timescale 1ns / 1ps

module trigger_smoke_tb;

`include "rtl/top/trigger_schedule.vh"
`include "tb_report.vh"

    localparam LAYERS = 14;
    localparam MAX_EVENTS = 2000;
    localparam MAX_SLOTS = 16384;

    // ------------------------------------------------------------ options

    // Phase cases: core_clk and link_clk come from one PLL and share their
    // case, which +link_case can override to test the margins alone.
    integer core_case = 0;
    integer link_case = -1;
    integer tx_case = 0;
    integer full_events = 300;
    integer reset_only = -1;
    string  case_root = "build/cases";
    localparam string CASE_LIST = "smoke,isolated,badcrc,full,badtable,restart:smoke,resets:full";
    string  case_list = CASE_LIST;

    initial begin
        if (!$value$plusargs("core_case=%d", core_case)) core_case = 0;
        if (!$value$plusargs("link_case=%d", link_case)) link_case = -1;
        if (link_case < 0) link_case = core_case;
        if (!$value$plusargs("tx_case=%d", tx_case)) tx_case = 0;
        if (!$value$plusargs("full_events=%d", full_events)) full_events = 300;
        if (!$value$plusargs("cases=%s", case_list)) case_list = CASE_LIST;
        if (!$value$plusargs("case_root=%s", case_root)) case_root = "build/cases";
        if (!$value$plusargs("verbose=%d", check_verbose)) check_verbose = 4;
        if (!$value$plusargs("reset_only=%d", reset_only)) reset_only = -1;
    end

    // ------------------------------------------------------------- clocks

    // Event edge E of slot n at 600 n ns. Case 0 puts a rising edge of the
    // domain on E, case 1 half a period later.
    reg core_clk = 1'b0;
    reg link_clk = 1'b0;
    reg tx_sclk = 1'b0;
    integer core_edge = -1;
    integer link_edge = -1;
    integer tx_edge = -1;
    real core_edge_time = 0.0;
    real link_edge_time = 0.0;
    real tx_edge_time = 0.0;

    initial begin : core_clock
        real period, shift, next;
        #0;
        period = 10.0;
        shift = core_case * period / 2;
        forever begin
            next = shift + (core_edge + 1) * period;
            #(next - $realtime);
            core_edge = core_edge + 1;
            core_edge_time = next;
            core_clk = 1'b1;
            #(next + period / 2 - $realtime);
            core_clk = 1'b0;
        end
    end

    initial begin : link_clock
        real period, shift, next;
        #0;
        period = 600.0 / 36;
        shift = link_case * period / 2;
        forever begin
            next = shift + (link_edge + 1) * period;
            #(next - $realtime);
            link_edge = link_edge + 1;
            link_edge_time = next;
            link_clk = 1'b1;
            #(next + period / 2 - $realtime);
            link_clk = 1'b0;
        end
    end

    initial begin : tx_clock
        real period, shift, next;
        #0;
        period = 600.0 / 72;
        shift = tx_case * period / 2;
        forever begin
            next = shift + (tx_edge + 1) * period;
            #(next - $realtime);
            tx_edge = tx_edge + 1;
            tx_edge_time = next;
            tx_sclk = 1'b1;
            #(next + period / 2 - $realtime);
            tx_sclk = 1'b0;
        end
    end

    // ------------------------------------------------ event-start strobes

    // As the timing unit places them: START + 1 cycles after E in case 0,
    // START + 0.5 in case 1.
    reg core_event_start = 1'b0;
    reg link_event_start = 1'b0;
    reg tx_event_start = 1'b0;
    reg [23:0] event_number = 24'd0;

    function automatic integer slot_cycle(input integer edge_index, input integer start, input integer shift,
                                          input integer cycles);
        slot_cycle = ((edge_index - start - 1 + shift) % cycles + cycles) % cycles;
    endfunction

    always @(posedge core_clk) core_event_start <= slot_cycle(core_edge, CORE_START, core_case, 60) == 0;
    always @(posedge tx_sclk) tx_event_start <= slot_cycle(tx_edge, TX_START, tx_case, 72) == 0;
    always @(posedge link_clk) begin
        link_event_start <= slot_cycle(link_edge, LINK_START, link_case, 36) == 0;
        if (slot_cycle(link_edge, LINK_START, link_case, 36) == 0)
            event_number <= event_number + 1'b1;
    end

    // core slot n begins with core_event_start after E of slot n
    function automatic integer core_slot_of(input integer edge_index);
        core_slot_of = (edge_index - CORE_START - 1 + core_case) / 60;
    endfunction

    // ----------------------------------------------------------- the path

    reg                core_reset = 1'b1;
    reg                link_reset = 1'b1;
    reg                tx_reset = 1'b1;
    reg  [13:0]        cell_valid = 14'd0;
    reg  [13:0]        cell_first = 14'd0;
    reg  [14*5-1:0]    cell_slot = 0;
    reg  [14*9-1:0]    cell_address = 0;
    reg  [14*8-1:0]    cell_energy = 0;
    reg  [13:0]        layer_verdict = 14'd0;
    reg  [14*3-1:0]    layer_flags = 0;
    reg  [13:0]        geometry_write_enable = 14'd0;
    reg  [10:0]        geometry_write_address = 11'd0;
    reg  [14*32-1:0]   geometry_write_data = 0;
    reg                configuration = 1'b1;
    wire               running;
    wire               checking;
    wire               table_error;
    wire               run_refused;
    wire               output_enable;
    wire               output_enable_tx;
    reg  [10:0]        cone_radius = 11'd0;
    reg  [12:0]        seed_threshold = 13'd0;
    reg                electron_write_enable = 1'b0;
    reg  [11:0]        electron_write_address = 12'd0;
    reg                electron_write_data = 1'b0;
    reg  [11:0]        electron_read_address = 12'd0;
    wire               electron_read_data;
    wire               frame_write_enable;
    wire [6:0]         frame_write_address;
    wire [47:0]        frame_write_data;
    wire               frame_write_commit;
    wire [23:0]        out_word;
    wire [3:0]         out_clock;

    trigger_path dut (
        .core_clk(core_clk),
        .core_reset(core_reset),
        .core_event_start(core_event_start),
        .cell_valid(cell_valid),
        .cell_first(cell_first),
        .cell_slot(cell_slot),
        .cell_address(cell_address),
        .cell_energy(cell_energy),
        .layer_verdict(layer_verdict),
        .layer_flags(layer_flags),
        .geometry_write_enable(geometry_write_enable),
        .geometry_write_address(geometry_write_address),
        .geometry_write_data(geometry_write_data),
        .geometry_read_enable(14'd0),
        .geometry_read_data(),
        .configuration(configuration),
        .running(running),
        .checking(checking),
        .table_error(table_error),
        .run_refused(run_refused),
        .output_enable(output_enable),
        .link_clk(link_clk),
        .link_reset(link_reset),
        .link_event_start(link_event_start),
        .event_number(event_number),
        .cone_radius(cone_radius),
        .seed_threshold(seed_threshold),
        .electron_write_enable(electron_write_enable),
        .electron_write_address(electron_write_address),
        .electron_write_data(electron_write_data),
        .electron_read_address(electron_read_address),
        .electron_read_data(electron_read_data),
        .frame_write_enable(frame_write_enable),
        .frame_write_address(frame_write_address),
        .frame_write_data(frame_write_data),
        .frame_write_commit(frame_write_commit)
    );

    // run state into tx_sclk, as the top level takes it
    sync_level output_enable_sync (.clock(tx_sclk), .level_in(output_enable), .level_out(output_enable_tx));

    bit force_output = 1'b0;

    tx_framer_core #(.READ_OFFSET(READ_OFFSET)) framer (
        .tx_sclk(tx_sclk),
        .tx_reset(tx_reset),
        .link_clk(link_clk),
        .link_reset(link_reset),
        .frame_write_enable(frame_write_enable),
        .frame_write_address(frame_write_address),
        .frame_write_data(frame_write_data),
        .frame_write_commit(frame_write_commit),
        .tx_event_start(tx_event_start),
        .tx_enable(output_enable_tx || force_output),
        .out_word(out_word),
        .out_clock(out_clock)
    );

    // ---------------------------------------------------------- case data

    reg [559:0]  payload [0:LAYERS*MAX_EVENTS-1];
    reg [240:0]  sorted [0:65*MAX_EVENTS-1];
    reg [1727:0] frames [0:MAX_EVENTS-1];
    reg [79:0]   geometry [0:LAYERS*512-1];
    reg [79:0]   column [0:511];
    reg [0:0]    electron [0:4095];
    reg [0:0]    electron_loaded [0:4095];
    string       geometry_loaded = "";
    bit          electron_valid = 1'b0;

    integer case_events;
    integer case_radius;
    integer case_threshold;
    string  case_geometry;
    string  case_electron;
    string  case_name;

    task automatic fail_now(input string text);
        check("case files", 1'b0, text);
        report;
    endtask

    task automatic read_config(input string folder);
        integer fd, n;
        string name, value;
        case_events = -1;
        case_radius = -1;
        case_threshold = -1;
        case_geometry = "";
        case_electron = "";
        fd = $fopen({folder, "/config.txt"}, "r");
        if (fd == 0) fail_now({"cannot read ", folder, "/config.txt (make model-cases)"});
        while (!$feof(fd)) begin
            n = $fscanf(fd, "%s %s\n", name, value);
            if (n == 2) begin
                if (name == "events") n = $sscanf(value, "%d", case_events);
                if (name == "cone_radius") n = $sscanf(value, "%d", case_radius);
                if (name == "seed_threshold") n = $sscanf(value, "%d", case_threshold);
                if (name == "geometry") case_geometry = value;
                if (name == "electron") case_electron = value;
            end
        end
        $fclose(fd);
        if (case_events < 1 || case_radius < 0 || case_threshold < 0 || case_geometry == "" || case_electron == "")
            fail_now({folder, "/config.txt lacks a setting"});
    endtask

    task automatic read_case(input string folder, input integer limit);
        integer l, entry, e;
        read_config(folder);
        if (limit > 0 && limit < case_events) case_events = limit;
        if (case_events > MAX_EVENTS) fail_now({folder, " has too many events"});
        for (e = 0; e < case_events; e = e + 1) frames[e] = {1728{1'bx}};
        $readmemh({folder, "/layers.hex"}, payload, 0, LAYERS * case_events - 1);
        $readmemh({folder, "/sorted.hex"}, sorted, 0, 65 * case_events - 1);
        $readmemh({folder, "/frames.hex"}, frames, 0, case_events - 1);
        $readmemh({folder, "/", case_electron}, electron);
        for (e = 0; e < case_events; e = e + 1)
            if (^frames[e] === 1'bx || ^payload[LAYERS * e + LAYERS - 1] === 1'bx || ^sorted[65 * e] === 1'bx)
                fail_now($sformatf("%s: event %0d missing from the case files", folder, e));
        for (entry = 0; entry < 4096; entry = entry + 1)
            if (^electron[entry] === 1'bx) fail_now({folder, ": electron table incomplete"});
        if (case_geometry != geometry_loaded)
            for (l = 0; l < LAYERS; l = l + 1) begin
                for (entry = 0; entry < 512; entry = entry + 1) column[entry] = 80'bx;
                $readmemh($sformatf("%s/layer_%02d.hex", case_geometry, l), column);
                for (entry = 0; entry < 512; entry = entry + 1) begin
                    if (^column[entry] === 1'bx)
                        fail_now($sformatf("%s layer %0d entry %0d missing", case_geometry, l, entry));
                    geometry[512 * l + entry] = column[entry];
                end
            end
    endtask

    // Same table rules as the hardware check, evaluated here on the file
    function automatic bit table_broken;
        integer l, entry, d, other;
        reg [9:0] field, back;
        table_broken = 1'b0;
        for (l = 0; l < LAYERS; l = l + 1)
            for (entry = 0; entry < 512; entry = entry + 1)
                for (d = 0; d < 6; d = d + 1) begin
                    field = geometry[512 * l + entry][10 * d + 29 -: 10];
                    if (field[9]) begin
                        other = field[8:0];
                        back = geometry[512 * l + other][10 * ((d + 3) % 6) + 29 -: 10];
                        if (back != {1'b1, entry[8:0]}) table_broken = 1'b1;
                        if (d < 3 && other <= entry) table_broken = 1'b1;
                    end
                end
    endfunction

    // ------------------------------------------------------------- tables

    task automatic write_geometry;
        integer entry, word, l;
        for (entry = 0; entry < 512; entry = entry + 1)
            for (word = 0; word < 3; word = word + 1) begin
                @(negedge core_clk);
                geometry_write_enable = {LAYERS{1'b1}};
                geometry_write_address = {entry[8:0], word[1:0]};
                for (l = 0; l < LAYERS; l = l + 1)
                    geometry_write_data[32 * l +: 32] =
                        word == 0 ? {2'b00, geometry[512 * l + entry][49:20]} :
                        word == 1 ? {2'b00, geometry[512 * l + entry][79:50]} :
                                    {12'd0, geometry[512 * l + entry][19:0]};
            end
        @(negedge core_clk);
        geometry_write_enable = 14'd0;
        geometry_loaded = case_geometry;
    endtask

    task automatic write_electron;
        integer entry;
        for (entry = 0; entry < 4096; entry = entry + 1) begin
            @(negedge link_clk);
            electron_write_enable = 1'b1;
            electron_write_address = entry[11:0];
            electron_write_data = electron[entry];
            electron_loaded[entry] = electron[entry];
        end
        @(negedge link_clk);
        electron_write_enable = 1'b0;
        electron_valid = 1'b1;

        // read back a spread of entries, one cycle after the address
        for (entry = 3; entry < 4096; entry = entry + 97) begin
            electron_read_address = entry[11:0];
            @(negedge link_clk);
            check("electron table reads back", electron_read_data === electron[entry],
                  $sformatf("entry %0d read %b, written %b", entry, electron_read_data, electron[entry]));
        end
    endtask

    function automatic bit electron_same;
        integer entry;
        electron_same = electron_valid;
        for (entry = 0; entry < 4096; entry = entry + 1)
            if (electron_loaded[entry] !== electron[entry]) electron_same = 1'b0;
    endfunction

    // --------------------------------------------------------------- plan

    // Core slot n carries event plan_event[n] of the loaded case, or an empty
    // event when it is -1.
    // A slot may also be marked idle, where no frame may leave, or excused,
    // where a reset may cost its frame. A frame that does leave in an excused
    // slot is still compared with the model.
    integer plan_event [0:MAX_SLOTS-1];
    integer plan_case [0:MAX_SLOTS-1];
    bit     slot_idle [0:MAX_SLOTS-1];
    bit     slot_excused [0:MAX_SLOTS-1];
    integer case_number = -1;
    integer frames_checked = 0;
    integer frames_planned = 0;
    integer frames_lost = 0;
    integer frames_cut = 0;
    integer frames_seen = 0;
    real    cell_first_time [0:MAX_SLOTS-1];
    real    cut_allowed_until = -1.0;
    integer cut_by_reset = 0;
    real    reset_quiet_until = -1.0;

    initial
        for (integer n = 0; n < MAX_SLOTS; n = n + 1) begin
            plan_event[n] = -1;
            plan_case[n] = -1;
            slot_idle[n] = 1'b0;
            slot_excused[n] = 1'b0;
        end

    // ---------------------------------------------------------- cell driver

    // Both streams send the slots in decoding order (0, 1, 17, 2, 18 and so
    // on to 15, 31, 16). By default they are spread over the 55 cycles before
    // the verdict with gaps, which is a longer stream than the receivers'.
    // With +stream=receiver they come in the 32 cycles before the verdict,
    // as the receivers send them.
    integer cell_at [0:59];
    integer first_at;
    integer verdict_at = 55;
    string  stream = "spread";

    initial begin : schedule
        integer position, i;
        if (!$value$plusargs("stream=%s", stream)) stream = "spread";
        for (position = 0; position < 60; position = position + 1) cell_at[position] = -1;
        if (stream == "receiver") begin
            first_at = verdict_at - 32;
            cell_at[first_at] = 0;
            for (i = 1; i < 31; i = i + 1) cell_at[first_at + i] = i[0] ? (i + 1) / 2 : 16 + i / 2;
            cell_at[first_at + 31] = 16;
        end else begin
            first_at = 0;
            cell_at[0] = 0;
            for (i = 1; i < 31; i = i + 1) cell_at[(i * 54) / 31] = i[0] ? (i + 1) / 2 : 16 + i / 2;
            cell_at[54] = 16;
        end
    end

    localparam integer STREAM_FIRST = VERDICT_CYCLE - 55;

    always @(posedge core_clk) begin : driver
        integer relative, slot, position, l, e, c;
        reg [559:0] bits;
        relative = core_edge - (CORE_START + 1 - core_case) - STREAM_FIRST;
        slot = relative >= 0 ? relative / 60 : -1;
        position = relative >= 0 ? relative % 60 : -1;
        cell_valid <= 14'd0;
        cell_first <= 14'd0;
        layer_verdict <= 14'd0;
        if (slot >= 0 && slot < MAX_SLOTS) begin
            e = plan_event[slot];
            c = plan_case[slot];
            if (position >= 0 && cell_at[position] >= 0) begin
                cell_valid <= {LAYERS{1'b1}};
                cell_first <= {LAYERS{position == first_at}};
                if (position == first_at) cell_first_time[slot] = core_edge_time;
                for (l = 0; l < LAYERS; l = l + 1) begin
                    bits = e >= 0 && c == case_number ? payload[LAYERS * e + l] : 560'd0;
                    cell_slot[5 * l +: 5] <= cell_at[position][4:0];
                    cell_address[9 * l +: 9] <= bits[559 - 17 * cell_at[position] -: 9];
                    cell_energy[8 * l +: 8] <= bits[550 - 17 * cell_at[position] -: 8];
                end
            end else begin
                for (l = 0; l < LAYERS; l = l + 1) begin
                    cell_slot[5 * l +: 5] <= $random;
                    cell_address[9 * l +: 9] <= $random;
                    cell_energy[8 * l +: 8] <= $random;
                end
            end
            if (position == verdict_at) begin
                layer_verdict <= {LAYERS{1'b1}};
                // A layer that the cell rules reject has its payload in
                // layers.hex and a clean verdict, so its payload flag in the
                // header is the clusterer's to raise.
                for (l = 0; l < LAYERS; l = l + 1)
                    layer_flags[3 * l +: 3] <= e >= 0 && c == case_number && payload[LAYERS * e + l] == 560'd0 ?
                                               sorted[65 * e][48 - 3 * l -: 3] : 3'd0;
            end else
                for (l = 0; l < LAYERS; l = l + 1) layer_flags[3 * l +: 3] <= $random;
        end
    end

    // ---------------------------------------------------- output frames

    function automatic [15:0] crc_frame(input [1727:0] frame);
        integer i;
        crc_frame = 16'hFFFF;
        for (i = 1727; i >= 1727 - 1711; i = i - 1)
            crc_frame = {crc_frame[14:0], 1'b0} ^ ((crc_frame[15] ^ frame[i]) ? 16'h1021 : 16'h0000);
    endfunction

    localparam [1727:0] NUMBER_MASK = {{1339{1'b0}}, {24{1'b1}}, {365{1'b0}}};
    localparam [1727:0] CRC_MASK = {{1712{1'b0}}, {16{1'b1}}};

    integer   word_index = -1;
    reg [1727:0] frame_bits;
    real      frame_time;
    integer   frame_slot;
    bit       number_known = 1'b0;
    reg [23:0] number_previous;
    integer   slot_previous;
    real      latency_first = -1.0;
    real      latency_first_min = 1.0e9;
    real      latency_first_max = -1.0;

    // out_word is sampled in the middle of the cycle in which it is at the
    // ODDRX2F inputs. Bit 0 leaves two tx_sclk cycles after that cycle starts.
    always @(negedge tx_sclk) begin
        if (out_clock == 4'b1010) begin
            if (word_index < 0 || word_index == 71) begin
                word_index = 0;
                frame_time = tx_edge_time + 2 * 600.0 / 72;
            end else
                word_index = word_index + 1;
            frame_bits[1727 - 24 * word_index -: 24] = out_word;
            if (word_index == 71) begin
                frames_seen = frames_seen + 1;
                frame_done;
            end
        end else begin
            // A link reset cuts the frame on the wire, and nothing else may.
            if (word_index >= 0 && word_index < 71 && $realtime < cut_allowed_until)
                frames_cut = frames_cut + cut_by_reset;
            else
                check("no idle cycle inside a frame", word_index < 0 || word_index == 71,
                      $sformatf("idle after word %0d", word_index));
            word_index = -1;
        end
    end

    task automatic frame_done;
        integer slot, e;
        real offset;
        bit placed;
        reg [23:0] number;
        // The slot whose event edge lies OUTPUT_BX crossings before the first
        // bit. Frames sent before the first event edge has come that far are
        // left out.
        if (frame_time < 25.0 * OUTPUT_BX) return;
        slot = $rtoi($floor((frame_time - 25.0 * OUTPUT_BX) / 600.0));
        offset = frame_time - 600.0 * slot;
        placed = offset >= 25.0 * OUTPUT_BX && offset < 25.0 * (OUTPUT_BX + 1);
        check("frame starts OUTPUT_BX crossings after its event edge", placed,
              $sformatf("frame at %0.3f ns, %0.3f ns after the event edge of slot %0d", frame_time, offset, slot));
        check("frame CRC", crc_frame(frame_bits) == frame_bits[15:0],
              $sformatf("slot %0d CRC %h, computed %h", slot, frame_bits[15:0], crc_frame(frame_bits)));
        number = frame_bits[1727 - 1339 -: 24];
        if (number_known && slot == slot_previous + 1)
            check("event number steps by one", number == number_previous + 24'd1,
                  $sformatf("slot %0d number %0d after %0d", slot, number, number_previous));
        number_known = 1'b1;
        number_previous = number;
        slot_previous = slot;
        if (placed && slot >= 0 && slot < MAX_SLOTS)
            check("no frame before the first event clustered after the check", !slot_idle[slot],
                  $sformatf("%s: frame in slot %0d", case_name, slot));
        if (placed && slot >= 0 && slot < MAX_SLOTS && plan_event[slot] >= 0 && plan_case[slot] == case_number) begin
            e = plan_event[slot];
            check("frame equals the model", (frame_bits & ~NUMBER_MASK & ~CRC_MASK) === (frames[e] & ~NUMBER_MASK & ~CRC_MASK),
                  $sformatf("%s event %0d (slot %0d): first difference at bit %0d", case_name, e, slot,
                            first_difference(frame_bits & ~NUMBER_MASK & ~CRC_MASK, frames[e] & ~NUMBER_MASK & ~CRC_MASK)));
            frames_checked = frames_checked + 1;
            plan_event[slot] = -2;
            if (frame_time - cell_first_time[slot] < latency_first_min) latency_first_min = frame_time - cell_first_time[slot];
            if (frame_time - cell_first_time[slot] > latency_first_max) latency_first_max = frame_time - cell_first_time[slot];
        end
    endtask

    function automatic integer first_difference(input [1727:0] got, input [1727:0] want);
        integer i;
        first_difference = -1;
        for (i = 0; i < 1728; i = i + 1)
            if (first_difference < 0 && got[1727 - i] !== want[1727 - i]) first_difference = i;
    endfunction

    // ------------------------------------------------- crossing margins

    // Each fixed-phase transfer is measured in time: the sorter commit must
    // reach the linker three link cycles before its start plus one period, the
    // finalize commit the framer two tx cycles before the decision plus one,
    // and the linker turn must be stable one core period around its sample.
    real commit_time [0:1];
    real start_time [0:1];
    real flip_time = -1.0e9;
    real sample_time = -1.0e9;
    real final_commit_time = -1.0e9;
    real margin_link_min = 1.0e9;
    real margin_tx_min = 1.0e9;
    real margin_turn_min = 1.0e9;
    integer link_starts = 0;

    initial begin
        commit_time[0] = -1.0e9;
        commit_time[1] = -1.0e9;
        start_time[0] = -1.0e9;
        start_time[1] = -1.0e9;
    end

    always @(posedge core_clk) begin
        for (integer x = 0; x < 2; x = x + 1)
            if (dut.input_commit[x] === 1'b1) commit_time[x] = $realtime;
        if (!core_reset && slot_cycle(core_edge, CORE_START, core_case, 60) == DONE_CYCLE - 1
            && $realtime >= reset_quiet_until) begin
            sample_time = $realtime;
            if ($realtime - flip_time < margin_turn_min) margin_turn_min = $realtime - flip_time;
            check("linker turn settled before its sample", $realtime - flip_time >= 10.0 - 0.01,
                  $sformatf("changed %0.3f ns before the sample", $realtime - flip_time));
        end
    end

    always @(posedge link_clk) begin
        // the turn flips at the end of each link_event_start cycle
        if (link_event_start === 1'b1 && !link_reset && $realtime >= reset_quiet_until) begin
            flip_time = $realtime;
            if ($realtime - sample_time < margin_turn_min) margin_turn_min = $realtime - sample_time;
            check("linker turn held after its sample", $realtime - sample_time >= 10.0 - 0.01,
                  $sformatf("changed %0.3f ns after the sample", $realtime - sample_time));
        end
        if (dut.final_commit === 1'b1) final_commit_time = $realtime;
    end

    // linker_start is seen at the edge that ends its cycle
    always @(posedge link_clk)
        for (integer x = 0; x < 2; x = x + 1)
            if (dut.linker_start[x] === 1'b1 && running) begin : linker_started
                real started;
                started = $realtime - 600.0 / 36;
                link_starts = link_starts + 1;
                if ($realtime < reset_quiet_until) begin
                end else if (commit_time[x] > start_time[x]) begin
                    if (started - commit_time[x] < margin_link_min) margin_link_min = started - commit_time[x];
                    check("sorter commit 4 link cycles before the linker start",
                          started - commit_time[x] >= 4 * 600.0 / 36 - 0.01,
                          $sformatf("linker %0d commit %0.3f ns before its start", x, started - commit_time[x]));
                end else if (link_starts > 8)
                    check("sorter commit 4 link cycles before the linker start", 1'b0,
                          $sformatf("linker %0d starts without a commit since its last start", x));
                start_time[x] = started;
            end

    always @(posedge tx_sclk)
        if (slot_cycle(tx_edge, TX_START, tx_case, 72) == READ_OFFSET && final_commit_time > 0.0 && running
            && $realtime >= reset_quiet_until) begin
            if ($realtime - final_commit_time < margin_tx_min) margin_tx_min = $realtime - final_commit_time;
            check("finalize commit 17 ns and a tx cycle before the decision",
                  $realtime - final_commit_time >= 3 * 600.0 / 72 - 0.01 && $realtime - final_commit_time < 600.0,
                  $sformatf("commit %0.3f ns before the decision", $realtime - final_commit_time));
        end

    // ---------------------------------------------------------------- run

    function automatic integer current_slot;
        current_slot = core_slot_of(core_edge < 0 ? 0 : core_edge);
    endfunction

    // Resets of the reset run, each in its own slot: the offset from that
    // slot's event edge, the length, and whether it is a link reset. The link
    // resets fall on the frame of the slot (decision at 2,250 ns, writes up
    // to 2,683 ns, reads to 2,850 ns), the core resets on the sorter's record
    // stream (commit at 740 ns, record 63 at 1,370 ns) and on the linker's
    // event (reads from 817 ns, table at 2,017 ns).
    localparam integer RESETS = 13;
    localparam integer RESET_SPACING = 20;
    localparam real RESET_OFFSET [0:RESETS-1] = '{2230.0, 2300.0, 2450.0, 2650.0, 2800.0,
                                                  745.0, 800.0, 940.0, 1140.0, 1370.0, 1000.0, 1500.0, 1950.0};
    localparam real RESET_LENGTH [0:RESETS-1] = '{50.0, 1000.0, 50.0, 300.0, 50.0,
                                                  30.0, 1000.0, 30.0, 300.0, 30.0, 30.0, 1000.0, 30.0};
    localparam bit RESET_LINK [0:RESETS-1] = '{1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0};

    // The reset is asserted at any time and released just after a rising
    // edge of its clock, as the reset synchronizers do.
    task automatic pulse_reset(input bit link, input real length);
        if (link) link_reset = 1'b1;
        else core_reset = 1'b1;
        #(length);
        if (link) begin
            @(posedge link_clk);
            #0.1 link_reset = 1'b0;
        end else begin
            @(posedge core_clk);
            #0.1 core_reset = 1'b0;
        end
    endtask

    task automatic run_case(input string name, input integer limit, input string mode);
        integer first, e, n, k, base, wait_cycles, lost, excused;
        real    at;
        bit broken;
        case_name = name;
        read_case({case_root, "/", name}, limit);
        broken = table_broken();

        // configuration: tables, then the check when it is left. Entering it
        // cuts the frame on the wire.
        @(negedge core_clk);
        configuration = 1'b1;
        cut_allowed_until = $realtime + 150.0;
        cut_by_reset = 0;
        repeat (4) @(negedge core_clk);
        cone_radius = case_radius[10:0];
        seed_threshold = case_threshold[12:0];
        if (geometry_loaded != case_geometry) write_geometry;
        if (!electron_same()) write_electron;
        case_number = case_number + 1;
        @(negedge core_clk);
        configuration = 1'b0;
        n = current_slot();
        frames_seen = 0;

        // A loss of the bunch clock 10 us into the check resets every domain
        // of the path for 2 us. The check must start again at the release.
        if (mode == "restart") begin
            #10000.0;
            check("check in progress before the reset", checking && !running && !table_error,
                  $sformatf("checking %b running %b table error %b", checking, running, table_error));
            core_reset = 1'b1;
            link_reset = 1'b1;
            tx_reset = 1'b1;
            #2000.0;
            @(posedge core_clk) #0.1 core_reset = 1'b0;
            @(posedge link_clk) #0.1 link_reset = 1'b0;
            @(posedge tx_sclk) #0.1 tx_reset = 1'b0;
        end

        for (wait_cycles = 0; wait_cycles < 20000 && !running && !table_error; wait_cycles = wait_cycles + 1)
            @(negedge core_clk);
        check("table check verdict", running != table_error && table_error == broken,
              $sformatf("%s: running %b, table error %b, table broken %b after %0d cycles", name, running,
                        table_error, broken, wait_cycles));
        check("run state flags", !checking && run_refused == broken,
              $sformatf("%s: checking %b, run refused %b, table broken %b", name, checking, run_refused, broken));
        $display("%s%s: table check %0d core cycles, table error %b", mode == "" ? "" : {mode, " "}, name,
                 wait_cycles, table_error);

        // No frame of an event whose cells came during the check may leave.
        // A refused run sends nothing, but the path still runs and its frames
        // still follow the model's fallback rule, so the testbench turns the
        // output on by itself to compare them.
        first = current_slot() + 2;
        for (k = n; k < first; k = k + 1) slot_idle[k] = 1'b1;
        if (broken) begin
            repeat (6) @(posedge tx_event_start);
            check("refused run keeps the outputs idle", !output_enable && !output_enable_tx && frames_seen == 0,
                  $sformatf("%s: output enable %b, %0d frames since the check", name, output_enable, frames_seen));
            @(negedge core_clk);
            force_output = 1'b1;
            first = current_slot() + 2;
        end
        for (e = 0; e < case_events; e = e + 1) begin
            plan_case[first + e] = case_number;
            plan_event[first + e] = e;
        end
        frames_planned = frames_planned + case_events;

        // Each reset excuses the slots whose events it can reach, from 3,000
        // ns before it to 2,700 ns after its release for a link reset, and to
        // 7,200 ns for a core reset, whose release starts the clusterers' map
        // clear.
        if (mode == "resets")
            for (k = 0; k < RESETS; k = k + 1) if (reset_only < 0 || reset_only == k) begin
                base = first + 6 + RESET_SPACING * k;
                at = 600.0 * base + RESET_OFFSET[k];
                for (e = base - 5; e <= base + 16; e = e + 1)
                    if (600.0 * e >= at - 3000.0
                        && 600.0 * e <= at + RESET_LENGTH[k] + (RESET_LINK[k] ? 2700.0 : 7200.0))
                        slot_excused[e] = 1'b1;
                if (base + 16 >= first + case_events)
                    fail_now($sformatf("%s has too few events for %0d resets", name, RESETS));
            end

        if (mode == "resets")
            for (k = 0; k < RESETS; k = k + 1) if (reset_only < 0 || reset_only == k) begin
                base = first + 6 + RESET_SPACING * k;
                at = 600.0 * base + RESET_OFFSET[k];
                #(at - $realtime);
                reset_quiet_until = at + RESET_LENGTH[k] + 3000.0;
                if (RESET_LINK[k]) begin
                    cut_allowed_until = at + 100.0;
                    cut_by_reset = 1;
                end
                pulse_reset(RESET_LINK[k], RESET_LENGTH[k]);
            end

        n = first + case_events + 6;
        while (current_slot() < n + OUTPUT_BX / 24 + 2) @(negedge core_clk);
        cut_allowed_until = $realtime + 150.0;
        cut_by_reset = 0;
        force_output = 1'b0;
        lost = 0;
        excused = 0;
        for (e = 0; e < case_events; e = e + 1) begin
                excused = excused + slot_excused[first + e];
            if (slot_excused[first + e] && plan_event[first + e] != -2)
                lost = lost + 1;
            else
                check("every planned frame seen", plan_event[first + e] == -2,
                      $sformatf("%s event %0d (slot %0d) gave no frame", name, e, first + e));
        end
        frames_lost = frames_lost + lost;
        if (mode == "resets") begin
            for (k = 0; k < RESETS; k = k + 1) if (reset_only < 0 || reset_only == k) begin : per_reset
                integer slots_lost;
                base = first + 6 + RESET_SPACING * k;
                slots_lost = 0;
                for (e = base - 5; e <= base + 16; e = e + 1)
                    slots_lost = slots_lost + (slot_excused[e] && plan_event[e] != -2);
                $display("reset %0d: %s reset at %0.0f ns for %0.0f ns, %0d frames lost", k,
                         RESET_LINK[k] ? "link" : "core", RESET_OFFSET[k], RESET_LENGTH[k], slots_lost);
            end
            $display("resets: %0d in %0d excused slots, %0d frames lost, %0d cut", RESETS, excused, lost, frames_cut);
            check("frames cut by the link resets", frames_cut > 0 && frames_cut <= 5 || reset_only >= 0,
                  $sformatf("%0d frames cut", frames_cut));
        end
        $display("%s: %0d events in slots %0d to %0d", name, case_events, first, first + case_events - 1);
    endtask

    initial begin : main
        string list, name, mode;
        integer i, start, colon;
        declare("frame equals the model");
        declare("frame starts OUTPUT_BX crossings after its event edge");
        declare("frame CRC");
        declare("event number steps by one");
        declare("every planned frame seen");
        declare("table check verdict");
        declare("electron table reads back");
        declare("sorter commit 4 link cycles before the linker start");
        declare("finalize commit 17 ns and a tx cycle before the decision");
        declare("linker turn settled before its sample");
        declare("linker turn held after its sample");
        declare("no frame before the first event clustered after the check");
        declare("run state flags");
        declare("refused run keeps the outputs idle");
        declare("no idle cycle inside a frame");
        #1;
        $display("phase cases: core %0d, link %0d, tx %0d; full case %0d events; %s stream", core_case, link_case,
                 tx_case, full_events, stream);
        repeat (20) @(negedge core_clk);
        core_reset = 1'b0;
        link_reset = 1'b0;
        tx_reset = 1'b0;

        list = {case_list, ","};
        start = 0;
        for (i = 0; i < list.len(); i = i + 1)
            if (list[i] == ",") begin
                name = list.substr(start, i - 1);
                start = i + 1;
                mode = "";
                colon = -1;
                for (integer c = 0; c < name.len(); c = c + 1)
                    if (name[c] == ":") colon = c;
                if (colon > 0) begin
                    mode = name.substr(0, colon - 1);
                    name = name.substr(colon + 1, name.len() - 1);
                end
                if (mode != "" && mode != "restart" && mode != "resets")
                    fail_now({"unknown run ", mode});
                if (name.len() > 0)
                    run_case(name, name == "full" ? (mode == "resets" ? 6 + RESET_SPACING * RESETS + 10 : full_events) : 0,
                             mode);
            end

        $display("frames checked: %0d of %0d planned, %0d lost to resets", frames_checked, frames_planned, frames_lost);
        $display("first cell to first output bit: %0.3f to %0.3f ns (%0.2f to %0.2f crossings)",
                 latency_first_min, latency_first_max, latency_first_min / 25.0, latency_first_max / 25.0);
        $display("event edge to first output bit: OUTPUT_BX %0d crossings", OUTPUT_BX);
        $display("margins: sorter commit to linker start %0.3f ns (need 66.667), finalize commit to decision %0.3f ns (need 25), linker turn %0.3f ns (need 10)",
                 margin_link_min, margin_tx_min, margin_turn_min);
        report;
    end

endmodule
