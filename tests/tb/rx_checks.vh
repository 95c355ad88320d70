// Receive path checks of tb_rx and tb_top, on the receiver's port names

    // Scenario, in events as sent by the driver. Calibration ends once every
    // layer has locked and delivered for a while, or at CALIBRATION_LIMIT,
    // and the later steps follow its end.
    localparam integer CALIBRATION_LIMIT = 110;
    localparam integer FALSE_LOCK_LAYER = 4;
    localparam integer REPEATED_LAYER = 5;
    localparam integer CRC_LAYER = 2;
    localparam integer DISTURB_EVENTS = 6;
    localparam integer RECOVERY_LIMIT = 40;

    integer calibration_end = 1 << 30;
    integer crc_event = 1 << 30;
    integer disturb_first = 1 << 30;
    integer last_event = 1 << 30;

    // Case files
    string case_folder;
    reg [559:0] layers [0:LAYERS*MAX_EVENTS-1];
    reg [559:0] repeated_case [0:LAYERS*MAX_EVENTS-1];
    reg [559:0] directed [0:2];
    reg [559:0] repeated_payload;
    integer false_offset [0:1];
    integer disturb_pair = 17;
    integer crc_hook = 1;

    // CRC-16/CCITT-FALSE over the 544 cell bits
    function bit crc_good(input [559:0] payload);
        reg [15:0] crc;
        integer i;
        begin
            crc = 16'hFFFF;
            for (i = 559; i >= 16; i = i - 1)
                crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ payload[i]) ? 16'h1021 : 16'h0000);
            crc_good = crc == payload[15:0];
        end
    endfunction

    // Expected delivery of sent event e on layer l
    function [559:0] sent_payload(input integer e, input integer l);
        reg [287:0] even, odd;
        begin
            even = driver.pair_frame(2 * l, e);
            odd = driver.pair_frame(2 * l + 1, e);
            sent_payload = {even[279:0], odd[279:0]};
        end
    endfunction

    function [2:0] sent_flags(input integer e, input integer l);
        reg [287:0] even, odd;
        begin
            even = driver.pair_frame(2 * l, e);
            odd = driver.pair_frame(2 * l + 1, e);
            sent_flags[2] = even[287:280] != 8'hE4;
            sent_flags[1] = odd[287:280] != 8'hE4;
            sent_flags[0] = !sent_flags[2] && !sent_flags[1] && !crc_good({even[279:0], odd[279:0]});
        end
    endfunction

    function bit hooked(input integer e, input integer l);
        hooked = (e >= driver.override_first[l] && e <= driver.override_last[l]) ||
                 (e == driver.crc_error_event && l == driver.crc_error_layer) ||
                 (e >= driver.marker_off_first[2 * l] && e <= driver.marker_off_last[2 * l]) ||
                 (e >= driver.marker_off_first[2 * l + 1] && e <= driver.marker_off_last[2 * l + 1]);
    endfunction

    function [559:0] expected_payload(input integer e, input integer l);
        if (sent_flags(e, l) != 3'b000)
            expected_payload = 0;
        else if (hooked(e, l))
            expected_payload = sent_payload(e, l);
        else
            expected_payload = layers[(e % driver.event_count) * LAYERS + l];
    endfunction

    // Payload seen at the false offsets during calibration
    function [559:0] false_payload(input integer e);
        reg [287:0] stream, rotated;
        reg [559:0] result;
        integer pair;
        begin
            for (pair = 0; pair < 2; pair = pair + 1) begin
                stream = driver.pair_frame(2 * FALSE_LOCK_LAYER + pair, e);
                rotated = (stream << false_offset[pair]) | (stream >> (288 - false_offset[pair]));
                if (pair == 0)
                    result[559:280] = rotated[279:0];
                else
                    result[279:0] = rotated[279:0];
            end
            false_payload = result;
        end
    endfunction

    // Late frames (tb_rx, +frames_after_ns): layer l sends random bits
    // without the marker until frames_after_ns + l * frames_spacing_ns and
    // frames from the next event on, so the frames of each layer begin at a
    // different point of its eye search. With +preamble_markers the random
    // bits may hold the marker. There is no drift and no hook. Once every
    // layer delivers, every sampling point must lie near the middle of its
    // eye. Every pair is then stepped by STEP_NS towards its nearer data
    // transition, and the layers must go on delivering without an error or a
    // relock.
    localparam real STEP_NS = 0.6;
    localparam integer STEP_EVENTS = 40;
    localparam real LATE_LOCK_BOUND = 53000.0;
    localparam real MIDDLE_LIMIT_NS = 0.41;
    reg late_frames = 1'b0;
    reg preamble_markers = 1'b0;
    integer frames_after_ns = 10000;
    integer frames_spacing_ns = 3000;
    integer first_frame [0:LAYERS-1];
    integer step_event = 1 << 30;
    integer calibration_limit = CALIBRATION_LIMIT;
    integer frame_count_from = 1 << 30;

    function real frame_time(input integer l);
        frame_time = late_frames ? driver.bit_time(2 * l, first_frame[l] * 288) : 0.0;
    endfunction

    function bit readable(input string file_name);
        integer file;
        begin
            file = $fopen(file_name, "r");
            readable = file != 0;
            if (file != 0)
                $fclose(file);
            else
                $display("cannot open %s", file_name);
        end
    endfunction

    // Setup
    integer i, l;
    string repeated_folder;
    initial begin
        late_frames = $value$plusargs("frames_after_ns=%d", frames_after_ns);
        if ($value$plusargs("frames_spacing_ns=%d", frames_spacing_ns)) ;
        preamble_markers = $test$plusargs("preamble_markers");
        declare("case files consistent");
        declare("all 28 pairs lock");
        declare("event alignment found");
        declare("layer payloads match layers.hex");
        declare("cell stream shape");
        declare("cell schedule as specified, the same in every layer and event");
        if (late_frames) begin
            declare("sampling points within 0.41 ns of the eye middle");
            declare("sampling points clear of the step");
            declare("no error or relock after the step");
        end else begin
            declare("bad CRC flags only its layer");
            declare("CRC error counted once");
            declare("repeated payload with the marker on both pairs locks correctly");
            declare("forced false lock taken");
            declare("false lock recovers at the true offsets");
            declare("disturbed layer relocks once and recovers");
            declare("relock leaves the other 27 pairs unchanged");
        end
        declare("layer_frame_done once per good event, none for a bad one");

        wait (driver.ready);
        if (!$value$plusargs("case=%s", case_folder))
            case_folder = "build/cases/badcrc";
        if (!$value$plusargs("repeated_case=%s", repeated_folder))
            repeated_folder = "build/cases/falselock";
        if ($value$plusargs("disturb_pair=%d", disturb_pair)) ;
        if ($value$plusargs("crc_hook=%d", crc_hook)) ;
        driver.load(case_folder);
        for (i = 0; i < LAYERS * MAX_EVENTS; i = i + 1)
            layers[i] = 0;
        $readmemh({case_folder, "/layers.hex"}, layers);
        $readmemh("tests/cases/tb/false_lock.hex", directed);
        repeated_case[REPEATED_LAYER] = 0;
        if (!late_frames)
            $readmemh({repeated_folder, "/layers.hex"}, repeated_case);
        repeated_payload = repeated_case[REPEATED_LAYER];
        false_offset[0] = directed[1];
        false_offset[1] = directed[2];
        $display("case %s, %0d events, link phase %0.3f ns", case_folder, driver.event_count,
                 driver.link_phase);

        // A missing case ends the run at once, because the driver cannot
        // send an empty case.
        if (driver.event_count == 0 || !readable({case_folder, "/layers.hex"}) ||
                !readable("tests/cases/tb/false_lock.hex") ||
                (!late_frames && !readable({repeated_folder, "/layers.hex"}))) begin
            check("case files consistent", 1'b0, "case files missing");
            finish();
        end

        if (late_frames) begin
            driver.link_drift = 0.0;
            driver.clock_drift = 0.0;
            if (preamble_markers)
                $display("random bits before the frames may hold the marker");
            for (l = 0; l < LAYERS; l = l + 1) begin
                first_frame[l] = (frames_after_ns + l * frames_spacing_ns - $rtoi(driver.link_phase) + 599) / 600;
                $display("layer %0d sends random bits up to sent event %0d", l, first_frame[l]);
            end
            calibration_limit = CALIBRATION_LIMIT + first_frame[LAYERS - 1];
        end else begin
            // Calibration: the false-lock layer has its true markers inverted and
            // a payload that is CRC-good at the false offsets, and the repeated
            // layer carries the marker once more on each pair.
            driver.override_payload[FALSE_LOCK_LAYER] = directed[0];
            driver.override_first[FALSE_LOCK_LAYER] = 0;
            driver.override_last[FALSE_LOCK_LAYER] = 1 << 30;
            driver.marker_off_first[2 * FALSE_LOCK_LAYER] = 0;
            driver.marker_off_last[2 * FALSE_LOCK_LAYER] = 1 << 30;
            driver.marker_off_first[2 * FALSE_LOCK_LAYER + 1] = 0;
            driver.marker_off_last[2 * FALSE_LOCK_LAYER + 1] = 1 << 30;
            driver.override_payload[REPEATED_LAYER] = repeated_payload;
            driver.override_first[REPEATED_LAYER] = 0;
            driver.override_last[REPEATED_LAYER] = 1 << 30;
        end

        driver.go = 1'b1;

        // Case consistency, pair frames against layer payloads
        for (i = 0; i < driver.event_count; i = i + 1)
            for (l = 0; l < LAYERS; l = l + 1)
                check("case files consistent",
                      layers[i * LAYERS + l] == (sent_flags(i, l) == 0 ? sent_payload(i, l) : 560'd0) ||
                      hooked(i, l),
                      $sformatf("event %0d layer %0d", i, l));
    end

    // Lock
    real lock_time = -1.0;
    real layer_lock_time [0:LAYERS-1];
    integer locked_pairs;
    initial
        for (i = 0; i < LAYERS; i = i + 1)
            layer_lock_time[i] = -1.0;
    always @(posedge core_clk) begin
        locked_pairs = 0;
        for (i = 0; i < PAIRS; i = i + 1) begin
            locked_pairs = locked_pairs + pair_status[32 * i];
            if (pair_status[32 * i] && layer_lock_time[i / 2] < 0.0) begin
                layer_lock_time[i / 2] = $realtime;
                $display("layer %0d locked at %0.1f ns, taps %0d %0d, offsets %0d %0d", i / 2, $realtime,
                         pair_status[32 * (i & ~1) + 8 +: 7], pair_status[32 * (i | 1) + 8 +: 7],
                         pair_status[32 * (i & ~1) + 16 +: 9], pair_status[32 * (i | 1) + 16 +: 9]);
            end
        end
        if (lock_time < 0.0 && locked_pairs == PAIRS && !rx_reset) begin
            lock_time = $realtime;
            $display("all 28 pairs locked at %0.1f ns", lock_time);
        end

    end

    // Lock bounds of the receiver specification. From the release of
    // core_reset a layer with one stable marker per pair locks within 45 us,
    // and the layers whose payload carries a second one within 66 us. With
    // late frames the bound is counted from the layer's first frame instead
    // and is 53 us, which covers the eye search that the frames break into
    // and its repeat. These runs send no second marker, so the 74 us bound
    // of such a payload does not apply.
    real reset_release = -1.0;
    real lock_start;
    integer late_layers = 0;
    always @(negedge core_reset)
        if (reset_release < 0.0)
            reset_release = $realtime;

    function real layer_bound(input integer layer);
        if (late_frames)
            layer_bound = LATE_LOCK_BOUND;
        else
            layer_bound = (layer == REPEATED_LAYER || layer == FALSE_LOCK_LAYER) ? 66000.0 : 45000.0;
    endfunction

    initial begin
        wait (driver.go);
        if (late_frames) begin
            // checked once all pairs have locked, because the run may end first
            while (lock_time < 0.0 && $realtime < frame_time(LAYERS - 1) + LATE_LOCK_BOUND + 200.0)
                #100.0;
        end else
            #(lock_limit_ns * 1.0);
        for (i = 0; i < LAYERS; i = i + 1) begin
            lock_start = late_frames ? frame_time(i) : reset_release;
            if (layer_lock_time[i] < 0.0 || reset_release < 0.0
                    || layer_lock_time[i] - lock_start > layer_bound(i)) begin
                late_layers = late_layers + 1;
                $display("layer %0d locked at %0.1f ns, bound %0.0f ns from %0.1f ns",
                         i, layer_lock_time[i], layer_bound(i), lock_start);
            end else if (late_frames)
                $display("layer %0d locked %0.1f ns after its first frame", i, layer_lock_time[i] - lock_start);
        end
        check("all 28 pairs lock", lock_time > 0.0 && late_layers == 0,
              $sformatf("%0d pairs locked after %0d ns, %0d layers over their bound",
                        locked_pairs, lock_limit_ns, late_layers));
        if (lock_time < 0.0)
            for (i = 0; i < PAIRS; i = i + 1)
                $display("pair %0d status %h", i, pair_status[32 * i +: 32]);
    end

    // Cell streams. Each layer's cells are collected by slot number and the
    // event is compared at the verdict, which all 14 layers give in the same
    // cycle. Stream cycles count from the core_event_start cycle before
    // cell_first, so a stream may run on into the next slot.
    localparam integer STREAM_LIMIT = 60;
    reg [543:0] cells [0:LAYERS-1];
    reg [2:0] flags [0:LAYERS-1];
    reg [31:0] slots_seen [0:LAYERS-1];
    reg [LAYERS-1:0] streaming = 0;
    reg [LAYERS-1:0] verdicts;
    integer stream_clock = 0;
    integer slot_start = -1;
    integer core_events = 0;
    integer stream_event [0:LAYERS-1];
    integer stream_base [0:LAYERS-1];
    integer stream_first [0:LAYERS-1];
    integer stream_last [0:LAYERS-1];
    integer stream_count [0:LAYERS-1];
    integer stream_order [0:LAYERS-1][0:31];
    integer stream_cycle [0:LAYERS-1][0:31];
    integer delay = 0;
    reg aligned = 1'b0;
    integer recovered [0:LAYERS-1];
    integer false_lock_events = 0;
    integer repeated_good = 0;

    // Schedule of the first whole stream, which every later one must keep.
    // The receiver sends slot 0, then k and 16+k for k from 1 to 15, then
    // slot 16, in 32 consecutive cycles with the verdict right after. A
    // testbench that knows WINDOW_END sets the cycle of the first cell,
    // counted from the core_event_start before it.
    reg schedule_known = 1'b0;
    integer schedule_slot [0:31];
    integer schedule_cycle [0:31];
    integer schedule_verdict;
    integer specified_first_cycle = -1;

    function integer specified_slot(input integer p);
        specified_slot = p == 0 ? 0 : p == 31 ? 16 : p % 2 == 1 ? (p + 1) / 2 : 16 + p / 2;
    endfunction

    function bit schedule_as_specified(input integer verdict_cycle);
        integer p;
        begin
            schedule_as_specified = verdict_cycle == schedule_cycle[0] + 32 &&
                                    (specified_first_cycle < 0 || schedule_cycle[0] == specified_first_cycle);
            for (p = 0; p < 32; p = p + 1)
                if (schedule_slot[p] != specified_slot(p) || schedule_cycle[p] != schedule_cycle[0] + p)
                    schedule_as_specified = 1'b0;
        end
    endfunction

    task stream_fault(input integer l, input string what);
        check("cell stream shape", 1'b0, $sformatf("layer %0d core event %0d: %s", l, core_events - 1, what));
    endtask

    function bit schedule_kept(input integer l, input integer verdict_cycle);
        integer p;
        begin
            schedule_kept = verdict_cycle == schedule_verdict;
            for (p = 0; p < 32; p = p + 1)
                if (stream_order[l][p] != schedule_slot[p] || stream_cycle[l][p] != schedule_cycle[p])
                    schedule_kept = 1'b0;
        end
    endfunction

    always @(posedge core_clk) begin : capture
        integer slot, p, k;
        stream_clock = stream_clock + 1;
        if (core_event_start) begin
            slot_start = stream_clock;
            core_events = core_events + 1;
        end
        verdicts = 0;
        if (core_reset)
            streaming = 0;
        else
            for (l = 0; l < LAYERS; l = l + 1) begin
                if (cell_valid[l]) begin
                    if (cell_first[l]) begin
                        if (streaming[l])
                            stream_fault(l, $sformatf("cell_first after %0d cells without a verdict",
                                                      stream_count[l]));
                        streaming[l] = 1'b1;
                        slots_seen[l] = 0;
                        stream_count[l] = 0;
                        stream_event[l] = core_events - 1;
                        stream_base[l] = slot_start;
                        stream_first[l] = stream_clock;
                    end else if (!streaming[l])
                        stream_fault(l, "cell without cell_first");
                    if (slot_start < 0)
                        stream_fault(l, "cell before the first core_event_start");
                    if (streaming[l]) begin
                        slot = cell_slot[5 * l +: 5];
                        if (slots_seen[l][slot])
                            stream_fault(l, $sformatf("slot %0d twice", slot));
                        slots_seen[l][slot] = 1'b1;
                        cells[l][543 - 17 * slot -: 17] = {cell_address[9 * l +: 9], cell_energy[8 * l +: 8]};
                        if (stream_count[l] < 32) begin
                            stream_order[l][stream_count[l]] = slot;
                            stream_cycle[l][stream_count[l]] = stream_clock - stream_base[l];
                        end
                        stream_count[l] = stream_count[l] + 1;
                        stream_last[l] = stream_clock;
                    end
                end
                if (layer_verdict[l]) begin
                    if (!streaming[l])
                        stream_fault(l, "verdict without cells");
                    else begin
                        check("cell stream shape",
                              slots_seen[l] == 32'hFFFFFFFF && stream_count[l] == 32 && !cell_valid[l] &&
                              stream_last[l] == stream_clock - 1 && stream_clock - stream_first[l] <= STREAM_LIMIT,
                              $sformatf("layer %0d core event %0d: %0d cells, slots %h, verdict %0d cycles after the last cell and %0d after cell_first",
                                        l, stream_event[l], stream_count[l], slots_seen[l],
                                        stream_clock - stream_last[l], stream_clock - stream_first[l]));
                        flags[l] = layer_flags[3 * l +: 3];
                        if (!schedule_known && stream_count[l] == 32) begin
                            for (p = 0; p < 32; p = p + 1) begin
                                schedule_slot[p] = stream_order[l][p];
                                schedule_cycle[p] = stream_cycle[l][p];
                            end
                            schedule_verdict = stream_clock - stream_base[l];
                            schedule_known = 1'b1;
                            $display("cell schedule: first cell in cycle %0d, last in cycle %0d, verdict in cycle %0d, slots %0d %0d %0d ... %0d %0d",
                                     schedule_cycle[0], schedule_cycle[31], schedule_verdict, schedule_slot[0],
                                     schedule_slot[1], schedule_slot[2], schedule_slot[30], schedule_slot[31]);
                            check("cell schedule as specified, the same in every layer and event",
                                  schedule_as_specified(schedule_verdict),
                                  $sformatf("slots %0d %0d %0d ... %0d %0d in cycles %0d to %0d, verdict in %0d, first cell expected in %0d",
                                            schedule_slot[0], schedule_slot[1], schedule_slot[2], schedule_slot[30],
                                            schedule_slot[31], schedule_cycle[0], schedule_cycle[31],
                                            schedule_verdict, specified_first_cycle));
                        end
                        check("cell schedule as specified, the same in every layer and event",
                              stream_count[l] == 32 && schedule_kept(l, stream_clock - stream_base[l]),
                              $sformatf("layer %0d core event %0d: first cell in cycle %0d slot %0d, verdict in cycle %0d",
                                        l, stream_event[l], stream_cycle[l][0], stream_order[l][0],
                                        stream_clock - stream_base[l]));
                        verdicts[l] = 1'b1;
                    end
                    streaming[l] = 1'b0;
                end else if (streaming[l] && stream_clock - stream_first[l] >= STREAM_LIMIT) begin
                    stream_fault(l, $sformatf("no verdict %0d cycles after cell_first", stream_clock - stream_first[l]));
                    streaming[l] = 1'b0;
                end
            end
        if (verdicts != 0) begin
            k = -1;
            for (l = 0; l < LAYERS; l = l + 1)
                if (verdicts[l] && k < 0)
                    k = stream_event[l];
            for (l = 0; l < LAYERS; l = l + 1)
                if (!verdicts[l] || stream_event[l] != k)
                    stream_fault(l, $sformatf("verdicts of the layers apart (%b)", verdicts));
            if (verdicts == {LAYERS{1'b1}})
                compare_event(k);
        end
    end

    function bit delivered(input integer l, input integer e);
        reg [559:0] expected;
        begin
            expected = expected_payload(e, l);
            if (sent_flags(e, l) != 0)
                delivered = flags[l] == sent_flags(e, l);
            else
                delivered = flags[l] == 3'b000 && cells[l] == expected[559:16];
        end
    endfunction

    // A layer is compared from its first correct delivery on. A hook that
    // takes it down excuses it again until it delivers correctly, and every
    // layer must be back by the last event.
    function bit excused(input integer l, input integer e);
        excused = recovered[l] < 0 || e < recovered[l];
    endfunction

    integer alignment_tries = 0;
    integer locked_layers = 0;

    // The sent event that matches most locked layers wins, at least six of
    // them and with no tie. The tries start once the includer's
    // events_placed is high, in the image once the event phase is acquired,
    // because the receivers' window is placed from it. A locked layer that delivers wrongly is then
    // left to the payload check. Candidates are the events whose frames have
    // ended on the wire, newest first, and stop short of the case length,
    // which would match again. The core strobes start only after the PLLs
    // have locked, so the core event count runs behind the sent events and
    // the distance is usually negative.
    task find_alignment(input integer k);
        integer e, now, matching, found, best;
        reg tie;
        begin
            found = -1;
            tie = 1'b0;
            best = 5;
            now = $rtoi(($realtime - driver.link_phase) / 600.0);
            for (e = now - 1; e > now - 1 - driver.event_count && now - 1 - e <= 24 && e >= 0; e = e - 1) begin
                matching = 0;
                for (l = 0; l < LAYERS; l = l + 1)
                    if (l != FALSE_LOCK_LAYER && l != REPEATED_LAYER && pair_status[64 * l] &&
                        delivered(l, e))
                        matching = matching + 1;
                if (matching > best) begin
                    best = matching;
                    found = e;
                    tie = 1'b0;
                end else if (matching == best && found >= 0)
                    tie = 1'b1;
            end
            alignment_tries = alignment_tries + 1;
            if ((found < 0 || tie) && alignment_tries == 4)
                for (l = 0; l < LAYERS; l = l + 1)
                    $display("layer %0d locked %b flags %b", l, pair_status[64 * l], flags[l]);
            if ((found >= 0 && !tie) || alignment_tries == 4)
                check("event alignment found", found >= 0 && !tie,
                      tie ? "more than one event matching" : "no sent event matching");
            if (found >= 0 && !tie) begin
                delay = k - found;
                aligned = 1'b1;
                $display("core event %0d delivers sent event %0d, %0d of %0d locked layers match", k,
                         k - delay, best, locked_layers);
            end
        end
    endtask

    task compare_event(input integer k);
        integer e;
        begin
            end_calibration(k);
            locked_layers = 0;
            for (l = 0; l < LAYERS; l = l + 1)
                if (l != FALSE_LOCK_LAYER && l != REPEATED_LAYER && pair_status[64 * l])
                    locked_layers = locked_layers + 1;
            if (!aligned && locked_layers >= 6 && events_placed)
                find_alignment(k);
            if (aligned) begin
                e = k - delay;
                for (l = 0; l < LAYERS; l = l + 1) begin
                    if (l == disturb_pair / 2 && e == disturb_first)
                        recovered[l] = -1;
                    if (excused(l, e)) begin
                        if (recovered[l] < 0 && e > hold_until(l) && delivered(l, e) && sent_flags(e, l) == 0) begin
                            recovered[l] = e;
                            $display("layer %0d delivers again from sent event %0d", l, e);
                        end
                    end else
                        check("layer payloads match layers.hex", delivered(l, e),
                              $sformatf("layer %0d event %0d flags %b expected %b", l, e, flags[l], sent_flags(e, l)));
                end
                if (late_frames)
                    step_checks(e);
                else
                    directed_checks(e);
                frame_done_checks(e);
                if (e >= last_event)
                    finish();
            end
        end
    endtask

    // Event until which a layer may stay down
    function integer hold_until(input integer l);
        if (late_frames)
            hold_until = -1;
        else if (l == FALSE_LOCK_LAYER)
            hold_until = calibration_end - 1;
        else if (l == disturb_pair / 2)
            hold_until = disturb_first + DISTURB_EVENTS - 1;
        else
            hold_until = -1;
    endfunction

    initial
        for (i = 0; i < LAYERS; i = i + 1)
            recovered[i] = -1;

    // Errors that the case sends in events first to last
    function integer sent_crc_errors(input integer l, input integer first, input integer last);
        integer q;
        begin
            sent_crc_errors = 0;
            for (q = first; q <= last; q = q + 1)
                sent_crc_errors = sent_crc_errors + (sent_flags(q, l) == 3'b001);
        end
    endfunction

    function integer sent_marker_errors(input integer p, input integer first, input integer last);
        integer q;
        reg [2:0] sent;
        begin
            sent_marker_errors = 0;
            for (q = first; q <= last; q = q + 1) begin
                sent = sent_flags(q, p / 2);
                sent_marker_errors = sent_marker_errors + (p % 2 == 0 ? sent[2] : sent[1]);
            end
        end
    endfunction

    function bit counted_in_window(input integer counted, input integer a, input integer b,
                                   input integer c, input integer d);
        counted_in_window = counted == a || counted == b || counted == c || counted == d;
    endfunction

    // Directed checks
    reg [31:0] status_before [0:PAIRS-1];
    reg [31:0] alignment_before [0:PAIRS-1];
    reg [31:0] relocks_before [0:LAYERS-1];
    reg [31:0] crc_before [0:LAYERS-1];
    reg [31:0] false_status [0:1];
    reg [31:0] disturbed_partner;
    integer p, bad_crc;

    task directed_checks(input integer e);
        begin
            // forced false lock, seen in data and status during calibration
            if (e >= calibration_end - 8 && e < calibration_end) begin
                if (flags[FALSE_LOCK_LAYER] == 0) begin
                    if (cells[FALSE_LOCK_LAYER] == false_payload(e) >> 16)
                        false_lock_events = false_lock_events + 1;
                end
                false_status[0] = pair_status[32 * (2 * FALSE_LOCK_LAYER) +: 32];
                false_status[1] = pair_status[32 * (2 * FALSE_LOCK_LAYER + 1) +: 32];
                if (flags[REPEATED_LAYER] == 0 && cells[REPEATED_LAYER] == repeated_payload[559:16])
                    repeated_good = repeated_good + 1;
            end
            if (e == calibration_end - 1) begin
                check("forced false lock taken", false_lock_events >= 4 && false_status[0][0] && false_status[1][0],
                      $sformatf("%0d events at the false offsets", false_lock_events));
                check("repeated payload with the marker on both pairs locks correctly", repeated_good == 8,
                      $sformatf("%0d of the last 8 calibration events correct", repeated_good));
            end

            // snapshots before the bad CRC and the disturbance
            if (e == crc_event - 2)
                for (l = 0; l < LAYERS; l = l + 1)
                    crc_before[l] = layer_crc_errors[32 * l +: 32];
            if (e == disturb_first - 2) begin
                for (p = 0; p < PAIRS; p = p + 1) begin
                    status_before[p] = pair_status[32 * p +: 32];
                    alignment_before[p] = pair_alignment_errors[32 * p +: 32];
                end
                for (l = 0; l < LAYERS; l = l + 1)
                    relocks_before[l] = layer_relocks[32 * l +: 32];
                disturbed_partner = pair_status[32 * (disturb_pair ^ 1) +: 32];
            end

            // bad CRC
            if (e == crc_event && crc_hook)
                for (l = 0; l < LAYERS; l = l + 1)
                    if (l == CRC_LAYER || !excused(l, e))
                        check("bad CRC flags only its layer",
                              l == CRC_LAYER ? flags[l] == 3'b001 && cells[l] == sent_payload(e, l) >> 16 :
                                               delivered(l, e),
                              $sformatf("layer %0d flags %b", l, flags[l]));
            // A counter shows an event up to 64 rx_sclk cycles after it, so a
            // read after the delivery of event x counts the events up to x-1
            // or x, and each end of the window may be either.
            if (e == crc_event + 4 && crc_hook)
                for (l = 0; l < LAYERS; l = l + 1) begin
                    bad_crc = sent_crc_errors(l, crc_event - 1, crc_event + 4);
                    if (!excused(l, crc_event - 2))
                        check("CRC error counted once",
                              counted_in_window(layer_crc_errors[32 * l +: 32] - crc_before[l],
                                                sent_crc_errors(l, crc_event - 2, crc_event + 3),
                                                sent_crc_errors(l, crc_event - 2, crc_event + 4),
                                                sent_crc_errors(l, crc_event - 1, crc_event + 3), bad_crc),
                              $sformatf("layer %0d counted %0d, %0d sent in events %0d to %0d", l,
                                        layer_crc_errors[32 * l +: 32] - crc_before[l], bad_crc,
                                        crc_event - 1, crc_event + 4));
                end

            // Pairs of the other layers stay as they were while one relocks.
            // Status bit 1 follows the latest frame and is left out. Their
            // alignment errors grow only by the markers that the case itself
            // breaks, read with the same counter lag as above.
            if (e > disturb_first && e <= last_event)
                for (p = 0; p < PAIRS; p = p + 1)
                    if (p / 2 != disturb_pair / 2)
                        check("relock leaves the other 27 pairs unchanged",
                              (pair_status[32 * p +: 32] | 2) == (status_before[p] | 2) &&
                              counted_in_window(pair_alignment_errors[32 * p +: 32] - alignment_before[p],
                                                sent_marker_errors(p, disturb_first - 2, e - 1),
                                                sent_marker_errors(p, disturb_first - 2, e),
                                                sent_marker_errors(p, disturb_first - 1, e - 1),
                                                sent_marker_errors(p, disturb_first - 1, e)),
                              $sformatf("pair %0d status %h was %h, alignment errors %0d were %0d, %0d markers broken", p,
                                        pair_status[32 * p +: 32], status_before[p],
                                        pair_alignment_errors[32 * p +: 32], alignment_before[p],
                                        sent_marker_errors(p, disturb_first - 1, e)));
                    else if (p != disturb_pair)
                        check("relock leaves the other 27 pairs unchanged",
                              pair_status[32 * p + 8 +: 7] == disturbed_partner[14:8],
                              $sformatf("partner pair %0d tap moved from %0d to %0d", p,
                                        disturbed_partner[14:8], pair_status[32 * p + 8 +: 7]));

            if (e == last_event) begin
                for (l = 0; l < LAYERS; l = l + 1)
                    check("layer payloads match layers.hex", recovered[l] >= 0,
                          $sformatf("layer %0d never delivered again", l));
                check("disturbed layer relocks once and recovers",
                      recovered[disturb_pair / 2] >= 0 &&
                      recovered[disturb_pair / 2] <= disturb_first + DISTURB_EVENTS + RECOVERY_LIMIT &&
                      layer_relocks[32 * (disturb_pair / 2) +: 32] - relocks_before[disturb_pair / 2] == 1,
                      $sformatf("recovered at event %0d, %0d relocks", recovered[disturb_pair / 2],
                                layer_relocks[32 * (disturb_pair / 2) +: 32] - relocks_before[disturb_pair / 2]));
                for (l = 0; l < LAYERS; l = l + 1)
                    if (l != disturb_pair / 2)
                        check("relock leaves the other 27 pairs unchanged",
                              layer_relocks[32 * l +: 32] == relocks_before[l],
                              $sformatf("layer %0d relocked", l));
                check("relock leaves the other 27 pairs unchanged",
                      (pair_status[32 * (disturb_pair ^ 1) +: 32] | 2) == (disturbed_partner | 2),
                      $sformatf("partner status %h was %h", pair_status[32 * (disturb_pair ^ 1) +: 32],
                                disturbed_partner));
                for (p = 0; p < 2; p = p + 1)
                    check("false lock recovers at the true offsets",
                          recovered[FALSE_LOCK_LAYER] >= 0 &&
                          recovered[FALSE_LOCK_LAYER] <= calibration_end + RECOVERY_LIMIT &&
                          (false_status[p][24:16] + 288 - pair_status[32 * (2 * FALSE_LOCK_LAYER + p) + 16 +: 9]) % 288
                              == false_offset[p],
                          $sformatf("recovered at event %0d, pair offset %0d then %0d",
                                    recovered[FALSE_LOCK_LAYER], false_status[p][24:16],
                                    pair_status[32 * (2 * FALSE_LOCK_LAYER + p) + 16 +: 9]));
            end
        end
    endtask

    // Sampling point of a pair in the time of its own data: the forwarded
    // clock edge next to now less the pair's DELAYF delay, with its distance
    // to the data transitions before and after it
    localparam real BIT_NS = 25.0 / 12.0;
    real delay_step = 0.025;
    real capture_window = 0.060;
    initial begin : primitive_options
        integer picoseconds;
        if ($value$plusargs("delayf_step_ps=%d", picoseconds))
            delay_step = picoseconds / 1000.0;
        if ($value$plusargs("iddr_window_ps=%d", picoseconds))
            capture_window = picoseconds / 1000.0;
    end

    task sampling_point(input integer p, output real since_edge, output real to_edge);
        integer n, m;
        real edge_time, sample;
        begin
            n = $rtoi(($realtime - driver.link_phase) / BIT_NS);
            edge_time = (n + 0.5) * BIT_NS;
            edge_time = edge_time + driver.link_offset(edge_time) + driver.clock_offset(edge_time);
            sample = edge_time - pair_status[32 * p + 8 +: 7] * delay_step;
            m = n - 4;
            while (driver.bit_time(p, m + 1) <= sample)
                m = m + 1;
            since_edge = sample - driver.bit_time(p, m);
            to_edge = driver.bit_time(p, m + 1) - sample;
        end
    endtask

    // The step, at the first bit of the step event. Before it every sample
    // must lie within MIDDLE_LIMIT_NS of the point halfway between the
    // transitions around it. After it every sample must still lie outside
    // the driver's unreliable window and the IDDRX2F capture window around a
    // transition, so each pair needs the step plus half of both windows.
    // The eye search places its tap within 0.21 ns of the middle while at
    // most one test point next to each edge sees the marker by chance. Two
    // such points in a row can take it to 0.41 ns, so we check that bound.
    real step_margin;
    initial begin : step
        integer p, farthest_pair;
        real since_edge, to_edge, nearer, from_middle, farthest;
        wait (step_event < (1 << 30));
        if (driver.bit_time(0, step_event * 288) > $realtime)
            #(driver.bit_time(0, step_event * 288) - $realtime);
        step_margin = STEP_NS + driver.window / 2.0 + capture_window / 2.0;
        farthest = -1.0;
        farthest_pair = -1;
        for (p = 0; p < PAIRS; p = p + 1) begin
            sampling_point(p, since_edge, to_edge);
            nearer = since_edge < to_edge ? since_edge : to_edge;
            from_middle = (since_edge > to_edge ? since_edge - to_edge : to_edge - since_edge) / 2.0;
            $display("pair %0d tap %0d samples %0.3f ns after a transition, %0.3f ns before the next, %0.3f ns from the middle, data moved %s",
                     p, pair_status[32 * p + 8 +: 7], since_edge, to_edge, from_middle,
                     to_edge < since_edge ? "earlier" : "later");
            if (from_middle > farthest) begin
                farthest = from_middle;
                farthest_pair = p;
            end
            check("sampling points within 0.41 ns of the eye middle", from_middle <= MIDDLE_LIMIT_NS,
                  $sformatf("pair %0d tap %0d, %0.3f ns from the middle, %0.3f ns after a transition, %0.3f ns before the next",
                            p, pair_status[32 * p + 8 +: 7], from_middle, since_edge, to_edge));
            check("sampling points clear of the step", nearer >= step_margin,
                  $sformatf("pair %0d tap %0d, %0.3f ns from a transition, %0.3f ns needed", p,
                            pair_status[32 * p + 8 +: 7], nearer, step_margin));
            driver.skew[p] = driver.skew[p] + (to_edge < since_edge ? -STEP_NS : STEP_NS);
        end
        $display("largest distance from the eye middle %0.3f ns, pair %0d", farthest, farthest_pair);
    end

    // Counters and status from two events before the step, read with the
    // counter lag of the directed checks
    reg [31:0] step_status [0:PAIRS-1];
    reg [31:0] step_alignment [0:PAIRS-1];
    reg [31:0] step_relocks [0:LAYERS-1];
    reg [31:0] step_crc [0:LAYERS-1];

    task step_checks(input integer e);
        integer first;
        begin
            first = step_event - 2;
            if (e == first) begin
                for (p = 0; p < PAIRS; p = p + 1) begin
                    step_status[p] = pair_status[32 * p +: 32];
                    step_alignment[p] = pair_alignment_errors[32 * p +: 32];
                end
                for (l = 0; l < LAYERS; l = l + 1) begin
                    step_relocks[l] = layer_relocks[32 * l +: 32];
                    step_crc[l] = layer_crc_errors[32 * l +: 32];
                end
            end

            if (e > first && e <= last_event) begin
                for (p = 0; p < PAIRS; p = p + 1)
                    check("no error or relock after the step",
                          (pair_status[32 * p +: 32] | 2) == (step_status[p] | 2) && step_status[p][0] &&
                          counted_in_window(pair_alignment_errors[32 * p +: 32] - step_alignment[p],
                                            sent_marker_errors(p, first, e - 1), sent_marker_errors(p, first, e),
                                            sent_marker_errors(p, first + 1, e - 1), sent_marker_errors(p, first + 1, e)),
                          $sformatf("sent event %0d pair %0d status %h was %h, alignment errors %0d were %0d, %0d markers broken",
                                    e, p, pair_status[32 * p +: 32], step_status[p], pair_alignment_errors[32 * p +: 32],
                                    step_alignment[p], sent_marker_errors(p, first + 1, e)));
                for (l = 0; l < LAYERS; l = l + 1)
                    check("no error or relock after the step",
                          layer_relocks[32 * l +: 32] == step_relocks[l] &&
                          counted_in_window(layer_crc_errors[32 * l +: 32] - step_crc[l],
                                            sent_crc_errors(l, first, e - 1), sent_crc_errors(l, first, e),
                                            sent_crc_errors(l, first + 1, e - 1), sent_crc_errors(l, first + 1, e)),
                          $sformatf("sent event %0d layer %0d relocks %0d were %0d, CRC errors %0d were %0d, %0d sent",
                                    e, l, layer_relocks[32 * l +: 32], step_relocks[l], layer_crc_errors[32 * l +: 32],
                                    step_crc[l], sent_crc_errors(l, first + 1, e)));
            end

            if (e == last_event)
                for (l = 0; l < LAYERS; l = l + 1)
                    check("layer payloads match layers.hex", recovered[l] >= 0 && recovered[l] <= first,
                          $sformatf("layer %0d compared from sent event %0d, not before the step", l, recovered[l]));
        end
    endtask

    // layer_frame_done pulses per layer and sent event. A pulse belongs to
    // the latest event whose frames have ended on both pairs of the layer.
    localparam integer PULSE_EVENTS = 1024;
    integer frame_pulses [0:LAYERS*PULSE_EVENTS-1];
    real pulse_delay [0:LAYERS*PULSE_EVENTS-1];

    initial begin : clear_pulses
        integer n;
        for (n = 0; n < LAYERS * PULSE_EVENTS; n = n + 1)
            frame_pulses[n] = 0;
    end

    function real frame_end(input integer l, input integer e);
        real even_end, odd_end;
        begin
            even_end = driver.bit_time(2 * l, (e + 1) * 288);
            odd_end = driver.bit_time(2 * l + 1, (e + 1) * 288);
            frame_end = even_end > odd_end ? even_end : odd_end;
        end
    endfunction

    always @(posedge rx_sclk) begin : frame_done_events
        integer layer, e;
        for (layer = 0; layer < LAYERS; layer = layer + 1)
            if (layer_frame_done[layer]) begin
                e = $rtoi(($realtime - driver.link_phase) / 600.0) + 1;
                while (e >= 0 && frame_end(layer, e) > $realtime)
                    e = e - 1;
                if (e >= 0 && e < PULSE_EVENTS) begin
                    frame_pulses[layer * PULSE_EVENTS + e] = frame_pulses[layer * PULSE_EVENTS + e] + 1;
                    pulse_delay[layer * PULSE_EVENTS + e] = $realtime - frame_end(layer, e);
                end
            end
    end

    // Over 16 sent events of steady traffic, every compared layer must pulse
    // once for each event that the case sends good and never for one that
    // it sends with a broken marker or CRC. The sent frames are the
    // reference, not the flags of the receiver.
    task frame_done_checks(input integer e);
        integer q, pulses, good_events, bad_events;
        real delay, earliest, latest;
        reg good;
        string kind;
        begin
            if (e == frame_count_from + 16) begin
                good_events = 0;
                bad_events = 0;
                earliest = 1.0e9;
                latest = 0.0;
                for (l = 0; l < LAYERS; l = l + 1)
                    if (!excused(l, frame_count_from))
                        for (q = frame_count_from; q < frame_count_from + 16; q = q + 1) begin
                            good = sent_flags(q, l) == 3'b000;
                            kind = good ? "good" : "bad";
                            pulses = q < PULSE_EVENTS ? frame_pulses[l * PULSE_EVENTS + q] : -1;
                            check("layer_frame_done once per good event, none for a bad one",
                                  pulses == (good ? 1 : 0),
                                  $sformatf("layer %0d sent event %0d, %s, %0d pulses", l, q, kind, pulses));
                            good_events = good_events + good;
                            bad_events = bad_events + !good;
                            if (good && pulses == 1) begin
                                delay = pulse_delay[l * PULSE_EVENTS + q];
                                earliest = delay < earliest ? delay : earliest;
                                latest = delay > latest ? delay : latest;
                            end
                        end
                $display("layer_frame_done over sent events %0d to %0d: %0d good and %0d bad layer events, pulses %0.1f to %0.1f ns after the frame end",
                         frame_count_from, frame_count_from + 15, good_events, bad_events, earliest, latest);
            end
        end
    endtask

    // Calibration ends ten events after the one on the wire, so no pair has
    // started an event under the old hooks and its last eight events are
    // still to be compared.
    integer steady_events = 0;
    task end_calibration(input integer e);
        integer now;
        begin
            if (lock_time > 0.0 && aligned)
                steady_events = steady_events + 1;
            for (l = 0; l < LAYERS; l = l + 1)
                if ((late_frames || l != FALSE_LOCK_LAYER) && recovered[l] < 0)
                    steady_events = 0;
            now = $rtoi(($realtime - driver.link_phase) / 600.0);
            if (late_frames && calibration_end > now + 10 && (steady_events >= 10 || now >= calibration_limit)) begin
                calibration_end = now + 10;
                step_event = calibration_end;
                frame_count_from = step_event + 4;
                last_event = step_event + STEP_EVENTS;
                $display("calibration ends with sent event %0d, step at sent event %0d", calibration_end - 1,
                         step_event);
            end
            if (!late_frames && calibration_end > now + 10 && (steady_events >= 10 || now >= CALIBRATION_LIMIT)) begin
                calibration_end = now + 10;
                driver.override_last[FALSE_LOCK_LAYER] = calibration_end - 1;
                driver.marker_off_last[2 * FALSE_LOCK_LAYER] = calibration_end - 1;
                driver.marker_off_last[2 * FALSE_LOCK_LAYER + 1] = calibration_end - 1;
                driver.override_last[REPEATED_LAYER] = calibration_end - 1;

                // then one bad CRC and one pair disturbed for a while
                crc_event = calibration_end + 8;
                frame_count_from = crc_event + 4;
                disturb_first = calibration_end + 30;
                last_event = disturb_first + DISTURB_EVENTS + RECOVERY_LIMIT + 4;
                if (crc_hook) begin
                    driver.crc_error_event = crc_event;
                    driver.crc_error_layer = CRC_LAYER;
                end
                driver.disturb_pair = disturb_pair;
                driver.disturb_start = driver.bit_time(disturb_pair, disturb_first * 288) - 0.5;
                driver.disturb_end = driver.bit_time(disturb_pair, (disturb_first + DISTURB_EVENTS) * 288) - 0.5;
                $display("calibration ends with sent event %0d", calibration_end - 1);
            end
        end
    endtask

    // End of run, also on a time-out
    task finish;
        begin
            $display("lock time %0.1f ns, run ends at %0.1f ns", lock_time, $realtime);
            report();
        end
    endtask

    initial begin
        wait (driver.go);
        #((calibration_limit + 120) * 600.0);
        check("event alignment found", aligned, "run timed out before the last event");
        finish();
    end

