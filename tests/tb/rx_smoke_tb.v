// Smoke test of rx_links: 28 skewed pairs lock, cell streams against the sent payloads, rx and core resets
`timescale 1ns/1ps

module rx_smoke_tb;

    localparam real BIT = 25.0 / 12.0;
    localparam real START = 100.0;
    localparam integer FRAME = 288;
    localparam integer WINDOW_END = 3;

    // Settings
    integer seed = 5;
    integer events = 100;
    integer bad_event = -1;
    integer bad_layer = 6;
    integer start_cycle = 24;
    real    skew_limit = 0.35;
    real    window = 0.2;
    real    lock_limit_us = 45.0;
    real    skew [0:27];

    // Layer late_layer is delayed past the window and must be flagged in
    // every event. Layer edge_layer is delayed to the end of the window and
    // must still be read. Pair 2l+1 lags pair 2l by pair_lag(l) samples.
    integer late_layer = 9;
    integer edge_layer = 12;
    real    late_delay = 100.0;
    real    edge_delay = 70.0;

    // +repeat_marker: every event repeats one payload per layer, whose cells
    // hold no marker pattern except one planted in each half. +relock_layer=L: the marker of pair 2L+1 is
    // inverted for three events, which must make layer L relock.
    reg     repeat_marker = 1'b0;
    integer relock_layer = -1;
    integer relock_event = -1;

    // +rx_reset_test: rx resets placed at fixed rx_sclk cycles from a layer
    // event completion, each followed by a relock. +core_reset_test: core
    // resets in mid-traffic, which must leave every pair locked.
    reg     rx_reset_test = 1'b0;
    reg     core_reset_test = 1'b0;
    localparam integer RX_RESETS = 6;
    integer rx_resets_done = 0, cut_events = 0, checked_after_resets = 0;
    real    relock_time_max = 0.0;

    // Event content: cell s of layer l in event e, energy zero now and then
    function automatic [31:0] mix(input [31:0] x);
        reg [31:0] v;
        begin
            v = x ^ (x >> 16);
            v = v * 32'h7feb352d;
            v = v ^ (v >> 15);
            v = v * 32'h846ca68b;
            mix = v ^ (v >> 16);
        end
    endfunction

    function automatic [16:0] cell_value(input integer e, input integer l, input integer s);
        reg [31:0] h;
        begin
            h = mix(seed * 1000003 + e * 4099 + l * 67 + s);
            cell_value = {h[8:0], h[12:9] == 4'd0 ? 8'd0 : h[20:13]};
        end
    endfunction

    function automatic [15:0] crc16(input [543:0] bits);
        reg [15:0] value;
        integer i;
        begin
            value = 16'hFFFF;
            for (i = 543; i >= 0; i = i - 1)
                value = {value[14:0], 1'b0} ^ ((value[15] ^ bits[i]) ? 16'h1021 : 16'h0000);
            crc16 = value;
        end
    endfunction

    function automatic [559:0] payload(input integer e, input integer l);
        reg [543:0] cells;
        integer s;
        begin
            for (s = 0; s < 32; s = s + 1)
                cells[543 - 17 * s -: 17] = repeat_marker ? {4'd0, l[0], s[3:0], 8'h11} : cell_value(e, l, s);
            if (repeat_marker) begin
                cells[443 -: 8] = 8'hE4;
                cells[113 -: 8] = 8'hE4;
            end
            payload = {cells, crc16(cells)};
        end
    endfunction

    // payload as sent, with the bad CRC event
    function automatic [559:0] sent_payload(input integer e, input integer l);
        begin
            sent_payload = payload(e, l);
            if (e == bad_event && l == bad_layer)
                sent_payload[100] = ~sent_payload[100];
        end
    endfunction

    function automatic [287:0] pair_frame(input integer p, input integer e);
        reg [559:0] layer_payload;
        begin
            layer_payload = sent_payload(e, p / 2);
            pair_frame = {8'hE4, p % 2 == 0 ? layer_payload[559:280] : layer_payload[279:0]};
            if (p == 2 * relock_layer + 1 && e >= relock_event && e < relock_event + 3)
                pair_frame[287 -: 8] = 8'h1B;
        end
    endfunction

    // Link side
    reg  [27:0] rx_data = 28'd0;
    reg         rx_clk_in = 1'b0;

    initial begin : skews
        integer p, state;
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("events=%d", events)) ;
        repeat_marker = $test$plusargs("repeat_marker");
        // lock bounds of one and of two stable markers per pair
        if (repeat_marker)
            lock_limit_us = 66.0;
        if ($value$plusargs("relock_layer=%d", relock_layer)) ;
        rx_reset_test = $test$plusargs("rx_reset_test");
        core_reset_test = $test$plusargs("core_reset_test");
        if ($value$plusargs("late_layer=%d", late_layer)) ;
        if ($value$plusargs("edge_layer=%d", edge_layer)) ;
        if ($value$plusargs("late_delay=%f", late_delay)) ;
        if ($value$plusargs("edge_delay=%f", edge_delay)) ;
        state = seed;
        for (p = 0; p < 28; p = p + 1)
            skew[p] = skew_limit * (($urandom(state) % 2001) / 1000.0 - 1.0);
    end

    // from -8 to +8 samples, two rx_sclk cycles either way
    function automatic integer pair_lag(input integer l);
        pair_lag = (l % 5 - 2) * 4;
    endfunction

    function automatic real lane_delay(input integer g);
        begin
            lane_delay = skew[g];
            if (g % 2 == 1)
                lane_delay = lane_delay + pair_lag(g / 2) * BIT;
            if (g / 2 == late_layer)
                lane_delay = lane_delay + late_delay;
            if (g / 2 == edge_layer)
                lane_delay = lane_delay + edge_delay;
        end
    endfunction

    genvar g;
    generate
        for (g = 0; g < 28; g = g + 1) begin : lane
            initial begin : drive
                integer n, lane_state;
                reg [287:0] frame;
                reg level, next;
                real edge_time;
                lane_state = seed * 7919 + g;
                level = 1'b0;
                #1;
                for (n = 0; n < events * FRAME; n = n + 1) begin
                    if (n % FRAME == 0)
                        frame = pair_frame(g, n / FRAME);
                    next = frame[FRAME - 1 - n % FRAME];
                    edge_time = START + n * BIT + lane_delay(g);
                    if (next != level) begin
                        #(edge_time - window / 2.0 - $realtime);
                        rx_data[g] = $urandom(lane_state) & 1;
                        #(window);
                        rx_data[g] = next;
                        level = next;
                    end
                end
            end
        end
    endgenerate

    // forwarded clock, edges at the bit centers, from time zero
    initial begin : forward
        integer n;
        for (n = -48; n < events * FRAME; n = n + 1) begin
            #(START + (n + 0.5) * BIT - $realtime);
            rx_clk_in = n % 2 == 0;
        end
    end

    // Core side, one event start per 60 cycles
    reg core_clk = 1'b0;
    reg core_reset_initial = 1'b1;
    reg core_reset_pulse = 1'b0;
    wire core_reset = core_reset_initial | core_reset_pulse;
    reg rx_reset = 1'b1;
    reg core_event_start = 1'b0;
    integer core_cycle = 0;

    initial begin
        #3;
        forever #5 core_clk = ~core_clk;
    end

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
        core_event_start <= (core_cycle + 1) % 60 == start_cycle;
        if (core_cycle == 20)
            core_reset_initial <= 1'b0;
    end

    // DUT
    wire        rx_sclk;
    wire [13:0] layer_frame_done, cell_valid, cell_first, layer_verdict;
    wire [14*5-1:0] cell_slot;
    wire [14*9-1:0] cell_address;
    wire [14*8-1:0] cell_energy;
    wire [14*3-1:0] layer_flags;
    wire [28*32-1:0] pair_status, pair_alignment_errors;
    wire [14*32-1:0] layer_crc_errors, layer_relocks;

    rx_links #(.WINDOW_END(WINDOW_END)) dut (
        .rx_data(rx_data), .rx_clk_in(rx_clk_in), .rx_reset(rx_reset), .rx_config_reset(1'b0),
        .core_clk(core_clk), .core_reset(core_reset), .core_event_start(core_event_start),
        .rx_sclk(rx_sclk), .layer_frame_done(layer_frame_done),
        .cell_valid(cell_valid), .cell_first(cell_first), .cell_slot(cell_slot),
        .cell_address(cell_address), .cell_energy(cell_energy),
        .layer_verdict(layer_verdict), .layer_flags(layer_flags),
        .pair_status(pair_status), .pair_alignment_errors(pair_alignment_errors),
        .layer_crc_errors(layer_crc_errors), .layer_relocks(layer_relocks)
    );

    // rx_reset asserted at once by rx_reset_request, released on rx_sclk
    reg       rx_reset_request = 1'b0;
    reg [1:0] rx_reset_sync = 2'b11;
    always @(posedge rx_sclk or posedge rx_reset_request)
        if (rx_reset_request)
            rx_reset_sync <= 2'b11;
        else
            rx_reset_sync <= {rx_reset_sync[0], 1'b0};
    always @* rx_reset = rx_reset_sync[1];

    // Lock
    integer failures = 0;
    real    lock_time = -1.0;
    integer p_index;
    reg     all_locked;
    always @(posedge rx_sclk) begin
        all_locked = 1'b1;
        for (p_index = 0; p_index < 28; p_index = p_index + 1)
            if (pair_status[32 * p_index] !== 1'b1)
                all_locked = 1'b0;
        if (all_locked && lock_time < 0.0) begin
            lock_time = $realtime;
            bad_event = $rtoi(($realtime - START) / 600.0) + 5;
            if (relock_layer >= 0)
                relock_event = bad_event + 5;
            $display("rx_smoke: all 28 pairs locked at %0.2f us", lock_time / 1000.0);
            for (p_index = 0; p_index < 28; p_index = p_index + 1)
                $display("rx_smoke: pair %0d skew %6.3f ns tap %0d offset %0d", p_index, skew[p_index],
                         pair_status[32 * p_index + 8 +: 7], pair_status[32 * p_index + 16 +: 9]);
        end
    end

    // Lock and relock of each layer. After the first full lock only the
    // relock layer and the rx resets may unlock a layer. A layer's streams
    // are checked again from 1.3 us after it has relocked from an rx reset.
    reg [13:0] layer_locked = 14'd0;
    real       settle_time [0:13];
    integer    layer_index;
    integer    unexpected_unlocks = 0;
    initial
        for (layer_index = 0; layer_index < 14; layer_index = layer_index + 1)
            settle_time[layer_index] = 0.0;

    always @(posedge rx_sclk)
        for (layer_index = 0; layer_index < 14; layer_index = layer_index + 1)
            if (pair_status[64 * layer_index] !== layer_locked[layer_index]) begin
                layer_locked[layer_index] <= pair_status[64 * layer_index] === 1'b1;
                $display("rx_smoke: layer %0d %s at %0.2f us", layer_index,
                         pair_status[64 * layer_index] === 1'b1 ? "locked" : "unlocked", $realtime / 1000.0);
                if (pair_status[64 * layer_index] === 1'b1)
                    settle_time[layer_index] = $realtime + 1300.0;
                else if (lock_time > 0.0 && layer_index != relock_layer && !rx_reset_request && !rx_reset) begin
                    unexpected_unlocks = unexpected_unlocks + 1;
                    $display("rx_smoke: FAIL layer %0d unlocked without an rx reset", layer_index);
                end
            end

    // restarts of the receive logic by the clock monitor after the first lock
    integer restarts_after_lock = 0;
    always @(posedge dut.receive.restart_reset)
        if (lock_time > 0.0) begin
            restarts_after_lock = restarts_after_lock + 1;
            $display("rx_smoke: receive logic restarted at %0.2f us", $realtime / 1000.0);
        end

    // Stream schedule of the receiver specification: slot 0, then k and
    // 16+k, slot 16 last, cells from cycle WINDOW_END - 30, verdict after
    function automatic integer slot_position(input integer s);
        slot_position = s == 0 ? 0 : s == 16 ? 31 : s < 16 ? 2 * s - 1 : 2 * (s - 16);
    endfunction

    function automatic integer read_word_at(input integer position);
        integer s;
        begin
            read_word_at = 32;
            for (s = 0; s < 32; s = s + 1)
                if (slot_position(s) == position)
                    read_word_at = s;
        end
    endfunction

    function automatic integer slot_cycle_of(input integer position);
        slot_cycle_of = (WINDOW_END - 30 + position + 120) % 60;
    endfunction

    // first marker bit of event e on the earliest pair
    function automatic real event_start(input integer e);
        integer p;
        real earliest;
        begin
            earliest = lane_delay(0);
            for (p = 1; p < 28; p = p + 1)
                if (lane_delay(p) < earliest)
                    earliest = lane_delay(p);
            event_start = START + e * 600.0 + earliest;
        end
    endfunction

    // Cell streams, checked for shape from the start and against the sent
    // payloads from 1.3 us after lock
    integer checked_events = 0, checked_layers = 0, flagged_layers = 0, late_flagged = 0;
    integer relock_flagged = 0, last_relock_flag = -1, late_checked = 0;
    integer cycle_now = -1, stream_event, l, s, k;
    integer stream_cycles [0:13];
    reg     in_stream [0:13];
    reg     checking [0:13];
    reg     was_valid [0:13];
    reg [31:0] seen [0:13];
    reg [16:0] stream_cells [0:14*32-1];
    reg [16:0] expected;
    reg [2:0]  expected_flags, flags;
    reg [559:0] layer_sent;
    real    verdict_time, latency, latency_min = 1.0e9, latency_max = -1.0e9;
    integer verdicts = 0;
    integer wrong_with_good_verdict = 0;
    reg     cells_wrong;

    initial
        for (l = 0; l < 14; l = l + 1) begin
            in_stream[l] = 1'b0;
            checking[l] = 1'b0;
            was_valid[l] = 1'b0;
            seen[l] = 32'd0;
            stream_cycles[l] = 0;
        end

    task automatic stream_fail(input integer layer, input [8*64-1:0] what);
        begin
            failures = failures + 1;
            if (failures < 30)
                $display("rx_smoke: FAIL layer %0d %0s at %0.1f ns", layer, what, $realtime);
        end
    endtask

    // after a core reset the next stream must start with the next full
    // read sequence and be complete
    real    core_release_time = -1.0;
    integer resumed_streams = 0;
    integer cut_cycles = 0;
    reg     core_reset_seen = 1'b0;

    always @(posedge core_clk) begin
        // cycle of the slot that ends at this edge
        cycle_now = core_event_start ? 0 : cycle_now >= 0 ? cycle_now + 1 : -1;

        // A stream cut by core_reset has no verdict. Its outputs may run
        // on for two cycles, which are not checked.
        if (core_reset)
            cut_cycles = 4;
        else if (cut_cycles > 0)
            cut_cycles = cut_cycles - 1;
        if (cut_cycles > 0)
            for (l = 0; l < 14; l = l + 1)
                in_stream[l] = 1'b0;
        if (core_reset_seen && !core_reset && lock_time > 0.0)
            core_release_time = $realtime;
        core_reset_seen = core_reset;
        if (core_release_time > 0.0 && cell_first[0]) begin
            if ($realtime - core_release_time > 64 * 10.0 + 0.1)
                stream_fail(0, "first stream after the core reset later than the next sequence");
            else
                resumed_streams = resumed_streams + 1;
            core_release_time = -1.0;
        end

        if ((cell_valid != 14'd0 && cell_valid != 14'h3fff) || (cell_first != 14'd0 && cell_first != 14'h3fff) ||
            (layer_verdict != 14'd0 && layer_verdict != 14'h3fff) || cell_slot != {14{cell_slot[4:0]}}) begin
            failures = failures + 1;
            $display("rx_smoke: FAIL layers out of step at %0.1f ns", $realtime);
        end

        for (l = 0; l < 14; l = l + 1) if (cut_cycles == 0) begin
            if (cell_first[l] && !cell_valid[l])
                stream_fail(l, "cell_first without cell_valid");
            if (cell_valid[l]) begin
                if (cell_first[l]) begin
                    if (in_stream[l])
                        stream_fail(l, "cell_first before the verdict");
                    in_stream[l] = 1'b1;
                    seen[l] = 32'd0;
                    stream_cycles[l] = 0;
                    checking[l] = lock_time > 0.0 && $realtime > lock_time + 1300.0 &&
                                  $realtime > settle_time[l];
                end else if (!in_stream[l])
                    stream_fail(l, "cell outside a stream");
                s = cell_slot[5 * l +: 5];
                if (seen[l][s])
                    stream_fail(l, "slot twice in one event");
                seen[l][s] = 1'b1;
                stream_cells[32 * l + s] = {cell_address[9 * l +: 9], cell_energy[8 * l +: 8]};
                if (cycle_now != slot_cycle_of(slot_position(s)))
                    stream_fail(l, "cell off its cycle");
            end
            if (in_stream[l])
                stream_cycles[l] = stream_cycles[l] + 1;

            if (layer_verdict[l]) begin
                if (!in_stream[l])
                    stream_fail(l, "verdict outside a stream");
                if (!was_valid[l] || cell_valid[l])
                    stream_fail(l, "verdict not one cycle after the last cell");
                if (seen[l] != 32'hffffffff)
                    stream_fail(l, "verdict before every slot was sent");
                if (cycle_now != (WINDOW_END + 2) % 60)
                    stream_fail(l, "verdict off its cycle");
                if (stream_cycles[l] > 61)
                    stream_fail(l, "more than 60 cycles from cell_first to the verdict");
                in_stream[l] = 1'b0;

                // the verdict of frame e comes 0 to 600 ns after frame e+1 starts
                verdict_time = $realtime - 10.0;
                stream_event = $rtoi((verdict_time - START - 600.0) / 600.0);
                if (checking[l] && stream_event < events - 1) begin
                    flags = layer_flags[3 * l +: 3];
                    expected_flags = l == late_layer ? 3'b110
                                   : stream_event == bad_event && l == bad_layer ? 3'b001 : 3'b000;
                    if (l == relock_layer && stream_event >= relock_event && (flags === 3'b010 || flags === 3'b110)) begin
                        expected_flags = flags;
                        relock_flagged = relock_flagged + 1;
                        last_relock_flag = stream_event;
                    end
                    if (flags !== expected_flags) begin
                        failures = failures + 1;
                        $display("rx_smoke: FAIL event %0d layer %0d flags %b expected %b",
                                 stream_event, l, flags, expected_flags);
                    end
                    if (expected_flags != 3'b000 && l != relock_layer && l != late_layer)
                        flagged_layers = flagged_layers + 1;
                    if (l == late_layer)
                        late_checked = late_checked + 1;
                    if (l == late_layer && flags === 3'b110)
                        late_flagged = late_flagged + 1;

                    // a flagged layer's cells are whatever its block held
                    layer_sent = sent_payload(stream_event, l);
                    cells_wrong = 1'b0;
                    if (expected_flags == 3'b000)
                        for (k = 0; k < 32; k = k + 1) begin
                            expected = layer_sent[559 - 17 * k -: 17];
                            if (stream_cells[32 * l + k] !== expected) begin
                                cells_wrong = 1'b1;
                                failures = failures + 1;
                                if (failures < 30)
                                    $display("rx_smoke: FAIL event %0d layer %0d slot %0d cell %h expected %h",
                                             stream_event, l, k, stream_cells[32 * l + k], expected);
                            end
                        end

                    if (cells_wrong && flags === 3'b000)
                        wrong_with_good_verdict = wrong_with_good_verdict + 1;

                    if (l != late_layer && l != edge_layer) begin
                        latency = verdict_time - event_start(stream_event);
                        if (latency < latency_min) latency_min = latency;
                        if (latency > latency_max) latency_max = latency;
                    end
                    checked_layers = checked_layers + 1;
                    if (rx_resets_done == RX_RESETS && rx_reset_test)
                        checked_after_resets = checked_after_resets + 1;
                    if (l == 13)
                        checked_events = checked_events + 1;
                end
                verdicts = verdicts + 1;
            end
            was_valid[l] = cell_valid[l];
        end
    end

    // Arrival of the layer events on core_clk, in cycles from core_event_start
    integer arrival_earliest [0:13];
    integer arrival_latest [0:13];
    initial
        for (l = 0; l < 14; l = l + 1) begin
            arrival_earliest[l] = 99;
            arrival_latest[l] = -99;
        end

    // Read margins. For every event read without flags and every word read,
    // the time from the write of the word to the read edge is taken as if
    // the arrival had been seen in the last cycle of the window, with the
    // pointer moved 10 ns before that cycle. It must be at least one rx_sclk
    // period.
    real margin_min [0:32];
    real interval_min [0:32];
    integer margin_events = 0;
    initial
        for (k = 0; k <= 32; k = k + 1) begin
            margin_min[k] = 1.0e9;
            interval_min[k] = 1.0e9;
        end

    // Completions and pointer steps per layer. A layer event is cut when a
    // reset comes after its completion and before its pointer step. The
    // next event's cells must never be set up while a verdict waits, since
    // they would go into the block that the verdict closes.
    reg [13:0] layer_complete = 14'd0;
    reg [13:0] awaiting_verdict = 14'd0;
    integer    cells_before_verdict = 0;
    integer    least_step_to_cell = 1000;

    genvar a;
    generate
        for (a = 0; a < 14; a = a + 1) begin : arrival
            integer arrival_cycle, position, i, word, address;
            real    write_time [0:1023];
            real    read_edge [0:32];
            reg [3:0] read_block_at [0:32];
            real    pointer_time = -1.0e9, previous_pointer_time = -1.0e9;
            real    arrival_start = 0.0, window_end_time = 0.0, margin;

            initial
                for (i = 0; i < 1024; i = i + 1)
                    write_time[i] = -1.0e9;

            integer since_step = 1000;

            always @(posedge rx_sclk) begin
                if (dut.receive.layer[a].control.ram_write)
                    write_time[dut.receive.layer[a].control.ram_address] = $realtime;
                if (dut.receive.layer[a].control.verdict_written) begin
                    previous_pointer_time = pointer_time;
                    pointer_time = $realtime;
                end

                layer_complete[a] = dut.receive.layer[a].control.complete;
                if (dut.receive.layer[a].control.complete)
                    awaiting_verdict[a] = 1'b1;
                else if (dut.receive.layer[a].control.verdict_written)
                    awaiting_verdict[a] = 1'b0;

                since_step = dut.receive.layer[a].control.verdict_written ? 0 : since_step + 1;
                if (dut.receive.layer[a].control.first_pending || dut.receive.layer[a].control.second_pending) begin
                    if (dut.receive.layer[a].control.verdict_pending) begin
                        cells_before_verdict = cells_before_verdict + 1;
                        stream_fail(a, "next event's cell set up before the verdict write");
                    end
                    if (since_step < least_step_to_cell)
                        least_step_to_cell = since_step;
                end
            end

            always @(posedge core_clk) begin
                if (lock_time > 0.0 && dut.receive.layer[a].reader.arrival && !core_reset) begin
                    arrival_cycle = dut.receive.since == 6'd60 ? 0 : dut.receive.since > 30 ? dut.receive.since - 60
                                  : dut.receive.since;
                    if (arrival_cycle < arrival_earliest[a]) arrival_earliest[a] = arrival_cycle;
                    if (arrival_cycle > arrival_latest[a]) arrival_latest[a] = arrival_cycle;
                end

                position = dut.receive.lead - 1;
                if (position >= 0 && position <= 32) begin
                    read_edge[position] = $realtime;
                    read_block_at[position] = dut.receive.layer[a].reader.read_block;
                end
                if (position == 33)
                    window_end_time = $realtime;
                if (dut.receive.layer[a].reader.arrival)
                    arrival_start = $realtime - 10.0;

                if (dut.receive.decide && dut.receive.layer[a].reader.arrived && !dut.receive.layer[a].reader.out_of_order &&
                    !core_reset && lock_time > 0.0 && $realtime > lock_time + 1300.0) begin
                    if (pointer_time < arrival_start - 20.001 || pointer_time > arrival_start - 9.999)
                        stream_fail(a, "pointer move not 10 to 20 ns before its arrival");
                    for (i = 0; i <= 32; i = i + 1) begin
                        word = read_word_at(i);
                        address = 64 * read_block_at[i] + word;
                        if (write_time[address] <= previous_pointer_time)
                            stream_fail(a, "word read before its write in this event");
                        margin = read_edge[i] - write_time[address] - (window_end_time - 20.0 - pointer_time);
                        if (margin < margin_min[word]) margin_min[word] = margin;
                        if (read_edge[i] - write_time[address] < interval_min[word])
                            interval_min[word] = read_edge[i] - write_time[address];
                    end
                    margin_events = margin_events + 1;
                end
            end
        end
    endgenerate

    // rx resets. Reset n is asserted in cycle C + k(n) of a completion C of
    // one layer and held for four rx_sclk cycles. The other layers complete
    // up to a few cycles earlier or later, so they see other placements.
    function automatic integer reset_placement(input integer n);
        case (n)
            0: reset_placement = 1;
            1: reset_placement = 2;
            2: reset_placement = 3;
            3: reset_placement = 0;
            4: reset_placement = 4;
            default: reset_placement = -20;
        endcase
    endfunction

    initial begin : rx_resets
        integer n, k, reference, cut, i;
        real    release_time, settled;
        if ($test$plusargs("rx_reset_test")) begin
            wait (lock_time > 0.0);
            #(12000.0);
            for (n = 0; n < RX_RESETS; n = n + 1) begin
                k = reset_placement(n);
                reference = (5 * n) % 14;

                // every layer locked and checked for two events
                wait (layer_locked == 14'h3fff);
                settled = 0.0;
                for (i = 0; i < 14; i = i + 1)
                    if (settle_time[i] > settled)
                        settled = settle_time[i];
                if (settled + 1200.0 > $realtime)
                    #(settled + 1200.0 - $realtime);

                @(posedge rx_sclk);
                #0.1;
                while (!layer_complete[reference]) begin
                    @(posedge rx_sclk);
                    #0.1;
                end
                repeat (71 + k) @(posedge rx_sclk);
                #1.0;
                cut = 0;
                for (i = 0; i < 14; i = i + 1)
                    if (awaiting_verdict[i])
                        cut = cut + 1;
                cut_events = cut_events + cut;
                rx_reset_request = 1'b1;
                for (i = 0; i < 14; i = i + 1) begin
                    settle_time[i] = 1.0e18;
                    checking[i] = 1'b0;
                end
                $display("rx_smoke: rx reset %0d at cycle C%s%0d of layer %0d at %0.2f us, %0d layer events cut before their pointer step",
                         n, k < 0 ? "-" : "+", k < 0 ? -k : k, reference, $realtime / 1000.0, cut);
                repeat (4) @(posedge rx_sclk);
                #1.0;
                rx_reset_request = 1'b0;
                awaiting_verdict = 14'd0;
                release_time = $realtime;

                wait (layer_locked == 14'h3fff);
                $display("rx_smoke: all layers locked again %0.2f us after rx reset %0d", ($realtime - release_time) / 1000.0, n);
                if ($realtime - release_time > relock_time_max)
                    relock_time_max = $realtime - release_time;
                rx_resets_done = rx_resets_done + 1;
            end
        end
    end

    // core resets in mid-traffic, at a slot cycle and for a number of cycles
    function automatic integer core_reset_cycle(input integer n);
        core_reset_cycle = n == 0 ? -10 : n == 1 ? 0 : 20;
    endfunction

    function automatic integer core_reset_length(input integer n);
        core_reset_length = n == 0 ? 20 : n == 1 ? 6 : 200;
    endfunction

    localparam integer CORE_RESETS = 3;
    integer core_resets_done = 0, core_reset_left = 0;
    real    core_reset_after = -1.0;

    always @(posedge core_clk) begin
        if (core_reset_test && lock_time > 0.0 && core_reset_after < 0.0)
            core_reset_after = lock_time + 8000.0;
        if (core_reset_left > 0) begin
            core_reset_left = core_reset_left - 1;
            if (core_reset_left == 0) begin
                core_reset_pulse <= 1'b0;
                core_reset_after = $realtime + 6000.0;
            end
        end else if (core_reset_test && core_resets_done < CORE_RESETS && core_reset_after > 0.0 &&
                     $realtime > core_reset_after &&
                     (core_cycle + 1) % 60 == (start_cycle + core_reset_cycle(core_resets_done) + 60) % 60) begin
            core_reset_pulse <= 1'b1;
            core_reset_left = core_reset_length(core_resets_done);
            $display("rx_smoke: core reset %0d from slot cycle %0d for %0d cycles at %0.2f us", core_resets_done,
                     core_reset_cycle(core_resets_done), core_reset_left, $realtime / 1000.0);
            core_resets_done = core_resets_done + 1;
        end
    end

    // Summary
    initial begin : finish
        integer k, arrival_low, arrival_high;
        real    margin_low;
        arrival_low = 99;
        arrival_high = -99;
        #1;
        #(START + (events - 1) * 600.0);
        if (lock_time < 0.0 || lock_time > lock_limit_us * 1000.0) begin
            failures = failures + 1;
            $display("rx_smoke: FAIL lock not reached within %0.1f us", lock_limit_us);
        end
        if (checked_events < 10) begin
            failures = failures + 1;
            $display("rx_smoke: FAIL only %0d events checked", checked_events);
        end
        if (flagged_layers != 1) begin
            failures = failures + 1;
            $display("rx_smoke: FAIL %0d flagged layer events, expected 1", flagged_layers);
        end
        if (relock_layer >= 0) begin
            $display("rx_smoke: layer %0d flagged in %0d events from event %0d, the last at event %0d",
                     relock_layer, relock_flagged, relock_event, last_relock_flag);
            if (relock_flagged < 3 || last_relock_flag > events - 8) begin
                failures = failures + 1;
                $display("rx_smoke: FAIL layer %0d did not relock in time", relock_layer);
            end
        end
        for (k = 0; k < 14; k = k + 1) begin
            if (layer_crc_errors[32 * k +: 32] !== (k == bad_layer ? 32'd1 : 32'd0)) begin
                failures = failures + 1;
                $display("rx_smoke: FAIL layer %0d CRC error count %0d", k, layer_crc_errors[32 * k +: 32]);
            end
            if (layer_relocks[32 * k +: 32] !== (k == relock_layer ? 32'd1 : 32'd0)) begin
                failures = failures + 1;
                $display("rx_smoke: FAIL layer %0d relock count %0d", k, layer_relocks[32 * k +: 32]);
            end
        end
        for (k = 0; k < 28; k = k + 1)
            if (pair_alignment_errors[32 * k +: 32] !== (k == 2 * relock_layer + 1 ? 32'd3 : 32'd0)) begin
                failures = failures + 1;
                $display("rx_smoke: FAIL pair %0d alignment error count %0d", k, pair_alignment_errors[32 * k +: 32]);
            end

        // late and edge layers, and where the others arrive
        for (k = 0; k < 14; k = k + 1)
            if (k != late_layer && k != edge_layer) begin
                if (arrival_earliest[k] < arrival_low) arrival_low = arrival_earliest[k];
                if (arrival_latest[k] > arrival_high) arrival_high = arrival_latest[k];
            end
        $display("rx_smoke: layer events seen on core_clk at cycles %0d to %0d of the event slot",
                 arrival_low, arrival_high);
        if (late_layer >= 0) begin
            $display("rx_smoke: late layer %0d seen at cycles %0d to %0d, flagged in %0d of %0d events",
                     late_layer, arrival_earliest[late_layer], arrival_latest[late_layer], late_flagged, late_checked);
            if (late_flagged != late_checked || late_checked < 10 || arrival_earliest[late_layer] <= WINDOW_END) begin
                failures = failures + 1;
                $display("rx_smoke: FAIL late layer not flagged in every event");
            end
        end
        if (edge_layer >= 0) begin
            $display("rx_smoke: edge layer %0d seen at cycles %0d to %0d", edge_layer,
                     arrival_earliest[edge_layer], arrival_latest[edge_layer]);
            if (arrival_latest[edge_layer] < WINDOW_END - 1 || arrival_latest[edge_layer] > WINDOW_END) begin
                failures = failures + 1;
                $display("rx_smoke: FAIL edge layer not in the last two cycles of the window");
            end
        end

        // read margins against the latest arrival the window admits
        margin_low = 1.0e9;
        for (k = 0; k <= 32; k = k + 1)
            if (margin_min[k] < margin_low)
                margin_low = margin_min[k];
        $display("rx_smoke: read margins over %0d layer events: %0.2f ns least, slot 16 %0.2f, slot 15 %0.2f, slot 31 %0.2f, verdict %0.2f",
                 margin_events, margin_low, margin_min[16], margin_min[15], margin_min[31], margin_min[32]);
        $display("rx_smoke: write to read as run: slot 16 %0.2f ns, verdict %0.2f ns at least",
                 interval_min[16], interval_min[32]);
        if (margin_events == 0 || margin_low < 4.0 * BIT - 0.01) begin
            failures = failures + 1;
            $display("rx_smoke: FAIL read margin below one rx_sclk period");
        end

        // resets and the write order
        if (unexpected_unlocks != 0) begin
            failures = failures + 1;
            $display("rx_smoke: FAIL %0d layer unlocks without an rx reset", unexpected_unlocks);
        end
        if (restarts_after_lock != 0) begin
            failures = failures + 1;
            $display("rx_smoke: FAIL %0d restarts of the receive logic after lock", restarts_after_lock);
        end
        $display("rx_smoke: least distance from a pointer step to the next cell set-up: %0d cycles, %0d cells set up while a verdict waited",
                 least_step_to_cell, cells_before_verdict);
        if (least_step_to_cell < 2 || least_step_to_cell == 1000) begin
            failures = failures + 1;
            $display("rx_smoke: FAIL a cell set up less than a cycle after a pointer step, or no step seen");
        end
        if (rx_reset_test) begin
            $display("rx_smoke: %0d of %0d rx resets, %0d layer events cut before their pointer step, relock within %0.2f us, %0d layer events checked after the last",
                     rx_resets_done, RX_RESETS, cut_events, relock_time_max / 1000.0, checked_after_resets);
            if (rx_resets_done != RX_RESETS || cut_events < 3 || relock_time_max > 45000.0 || checked_after_resets < 140) begin
                failures = failures + 1;
                $display("rx_smoke: FAIL rx reset test incomplete");
            end
        end
        if (core_reset_test) begin
            $display("rx_smoke: %0d of %0d core resets, %0d streams resumed at the next sequence",
                     core_resets_done, CORE_RESETS, resumed_streams);
            if (core_resets_done != CORE_RESETS || resumed_streams != CORE_RESETS) begin
                failures = failures + 1;
                $display("rx_smoke: FAIL core reset test incomplete");
            end
        end

        $display("rx_smoke: %0d layer events with wrong cells under a good verdict", wrong_with_good_verdict);

        $display("rx_smoke: first marker bit to verdict %0.1f to %0.1f ns (%0.2f to %0.2f BX)",
                 latency_min, latency_max, latency_min / 25.0, latency_max / 25.0);
        $display("rx_smoke: %0d events checked on 14 layers (%0d layer events), %0d flagged",
                 checked_events, checked_layers, flagged_layers);
        if (failures == 0)
            $display("rx_smoke: PASS");
        else
            $display("rx_smoke: FAIL (%0d failures)", failures);
        $finish;
    end

endmodule
