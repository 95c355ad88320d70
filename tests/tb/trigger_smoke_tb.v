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
    string  case_root = "build/cases";
    string  case_list = "smoke,isolated,badcrc,full,badtable";

    initial begin
        if (!$value$plusargs("core_case=%d", core_case)) core_case = 0;
        if (!$value$plusargs("link_case=%d", link_case)) link_case = -1;
        if (link_case < 0) link_case = core_case;
        if (!$value$plusargs("tx_case=%d", tx_case)) tx_case = 0;
        if (!$value$plusargs("full_events=%d", full_events)) full_events = 300;
        if (!$value$plusargs("cases=%s", case_list)) case_list = "smoke,isolated,badcrc,full,badtable";
        if (!$value$plusargs("case_root=%s", case_root)) case_root = "build/cases";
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
    wire               table_error;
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
        .configuration(configuration),
        .running(running),
        .table_error(table_error),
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
        .tx_enable(1'b1),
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
    integer plan_event [0:MAX_SLOTS-1];
    integer plan_case [0:MAX_SLOTS-1];
    integer case_number = -1;
    integer frames_checked = 0;
    integer frames_planned = 0;
    real    cell_first_time [0:MAX_SLOTS-1];

    initial
        for (integer n = 0; n < MAX_SLOTS; n = n + 1) begin
            plan_event[n] = -1;
            plan_case[n] = -1;
        end

    // ---------------------------------------------------------- cell driver

    // By default slot k, then 16 + k, spread over the 55 cycles before the
    // verdict with gaps, which is a longer stream than the receivers'. With
    // +stream=receiver the cells come as the receivers send them: slot 0,
    // then k and 16 + k, slot 16 last, in the 32 cycles before the verdict.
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
            for (i = 0; i < 32; i = i + 1) cell_at[(i * 54) / 31] = i[0] ? 16 + i / 2 : i / 2;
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
                for (l = 0; l < LAYERS; l = l + 1)
                    layer_flags[3 * l +: 3] <= e >= 0 && c == case_number ? sorted[65 * e][48 - 3 * l -: 3] : 3'd0;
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
            if (word_index == 71) frame_done;
        end else begin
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
        if (!core_reset && slot_cycle(core_edge, CORE_START, core_case, 60) == DONE_CYCLE - 1) begin
            sample_time = $realtime;
            if ($realtime - flip_time < margin_turn_min) margin_turn_min = $realtime - flip_time;
            check("linker turn settled before its sample", $realtime - flip_time >= 10.0 - 0.01,
                  $sformatf("changed %0.3f ns before the sample", $realtime - flip_time));
        end
    end

    always @(posedge link_clk) begin
        // the turn flips at the end of each link_event_start cycle
        if (link_event_start === 1'b1 && !link_reset) begin
            flip_time = $realtime;
            if ($realtime - sample_time < margin_turn_min) margin_turn_min = $realtime - sample_time;
            check("linker turn held after its sample", $realtime - sample_time >= 10.0 - 0.01,
                  $sformatf("changed %0.3f ns after the sample", $realtime - sample_time));
        end
        if (frame_write_commit === 1'b1) final_commit_time = $realtime;
    end

    // linker_start is seen at the edge that ends its cycle
    always @(posedge link_clk)
        for (integer x = 0; x < 2; x = x + 1)
            if (dut.linker_start[x] === 1'b1 && running) begin : linker_started
                real started;
                started = $realtime - 600.0 / 36;
                link_starts = link_starts + 1;
                if (commit_time[x] > start_time[x]) begin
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
        if (slot_cycle(tx_edge, TX_START, tx_case, 72) == READ_OFFSET && final_commit_time > 0.0 && running) begin
            if ($realtime - final_commit_time < margin_tx_min) margin_tx_min = $realtime - final_commit_time;
            check("finalize commit 17 ns and a tx cycle before the decision",
                  $realtime - final_commit_time >= 3 * 600.0 / 72 - 0.01 && $realtime - final_commit_time < 600.0,
                  $sformatf("commit %0.3f ns before the decision", $realtime - final_commit_time));
        end

    // ---------------------------------------------------------------- run

    function automatic integer current_slot;
        current_slot = core_slot_of(core_edge < 0 ? 0 : core_edge);
    endfunction

    task automatic run_case(input string name, input integer limit);
        integer first, e, n, wait_cycles;
        bit broken;
        case_name = name;
        read_case({case_root, "/", name}, limit);
        broken = table_broken();

        // configuration: tables, then the check when it is left
        @(negedge core_clk);
        configuration = 1'b1;
        repeat (4) @(negedge core_clk);
        cone_radius = case_radius[10:0];
        seed_threshold = case_threshold[12:0];
        if (geometry_loaded != case_geometry) write_geometry;
        if (!electron_same()) write_electron;
        case_number = case_number + 1;
        @(negedge core_clk);
        configuration = 1'b0;
        for (wait_cycles = 0; wait_cycles < 20000 && !running && !table_error; wait_cycles = wait_cycles + 1)
            @(negedge core_clk);
        check("table check verdict", running != table_error && table_error == broken,
              $sformatf("%s: running %b, table error %b, table broken %b after %0d cycles", name, running,
                        table_error, broken, wait_cycles));
        $display("%s: table check %0d core cycles, table error %b", name, wait_cycles, table_error);

        // The run is refused on a broken table, but the path still runs and
        // its frames still follow the model's fallback rule.
        first = current_slot() + 2;
        for (e = 0; e < case_events; e = e + 1) begin
            plan_case[first + e] = case_number;
            plan_event[first + e] = e;
        end
        frames_planned = frames_planned + case_events;
        n = first + case_events + 6;
        while (current_slot() < n + OUTPUT_BX / 24 + 2) @(negedge core_clk);
        for (e = 0; e < case_events; e = e + 1)
            check("every planned frame seen", plan_event[first + e] == -2,
                  $sformatf("%s event %0d (slot %0d) gave no frame", name, e, first + e));
        $display("%s: %0d events in slots %0d to %0d", name, case_events, first, first + case_events - 1);
    endtask

    initial begin : main
        string list, name;
        integer i, start;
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
                if (name.len() > 0) run_case(name, name == "full" ? full_events : 0);
            end

        $display("frames checked: %0d of %0d planned", frames_checked, frames_planned);
        $display("first cell to first output bit: %0.3f to %0.3f ns (%0.2f to %0.2f crossings)",
                 latency_first_min, latency_first_max, latency_first_min / 25.0, latency_first_max / 25.0);
        $display("event edge to first output bit: OUTPUT_BX %0d crossings", OUTPUT_BX);
        $display("margins: sorter commit to linker start %0.3f ns (need 66.667), finalize commit to decision %0.3f ns (need 25), linker turn %0.3f ns (need 10)",
                 margin_link_min, margin_tx_min, margin_turn_min);
        report;
    end

endmodule
