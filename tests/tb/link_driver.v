// Front-end link model: 28 LVDS data pairs, forwarded clock and bunch clock
`timescale 1ns/1ps

module link_driver #(
    parameter PAIRS = 28,
    parameter MAX_EVENTS = 256
) (
    output reg [PAIRS-1:0] data,
    output reg             clock,
    output reg             bunch_clock
);

    localparam real BX = 25.0;
    localparam real BIT = 25.0 / 12.0;
    localparam integer FRAME_BITS = 288;

    // Settings, changed by the testbench before time zero or through plusargs
    integer seed = 1;
    real    link_phase = 3.0;
    real    skew_limit = 0.35;
    real    window = 0.25;
    real    clock_drift = 0.12;
    real    clock_drift_period = 30000.0;
    real    link_drift = 1.0;
    real    link_drift_period = 250000.0;
    real    skew [0:PAIRS-1];

    // Event source
    reg [FRAME_BITS-1:0] frames [0:PAIRS*MAX_EVENTS-1];
    integer event_count = 0;

    // A case may begin with calibration events, which are sent in turn up to
    // and including sent event calibration_last. The other events of the case
    // follow in turn from the next one on.
    integer calibration_events = 0;
    integer calibration_last = 1 << 30;

    // Corruption hooks, by event index as sent since time zero
    integer crc_error_event = -1;
    integer crc_error_layer = 0;
    integer disturb_pair = -1;
    real    disturb_start = 0.0;
    real    disturb_end = 0.0;
    integer marker_off_first [0:PAIRS-1];
    integer marker_off_last [0:PAIRS-1];
    reg [559:0] override_payload [0:PAIRS/2-1];
    integer override_first [0:PAIRS/2-1];
    integer override_last [0:PAIRS/2-1];
    real    bunch_stop_start = -1.0;
    real    bunch_stop_end = -1.0;
    real    clock_stop_start = -1.0;
    real    clock_stop_end = -1.0;

    // Link stop. The forwarded clock and every data pair are held low for the
    // bits whose edges fall in the window and resume on their old timeline.
    real    link_stop_start = -1.0;
    real    link_stop_end = -1.0;

    // Failed layer. From sent event failed_from on, both pairs of the layer
    // stay low, or carry random bits with failed_random.
    integer failed_layer = -1;
    integer failed_from = 1 << 30;
    reg     failed_random = 1'b0;

    // CRC burst, a bad layer CRC on every layer of the set from sent event
    // crc_burst_first to crc_burst_last
    reg [PAIRS/2-1:0] crc_burst_layers = 0;
    integer crc_burst_first = -1;
    integer crc_burst_last = -2;

    // late layers, sent late_ns after the others
    reg [PAIRS/2-1:0] late_layers = 0;
    real    late_ns = 0.0;

    // Layers of the set send 0x00 in place of both marker bytes up to and
    // including sent event blank_marker_last.
    reg [PAIRS/2-1:0] blank_marker_layers = 0;
    integer blank_marker_last = 1 << 30;

    // The lanes start once the testbench has set its hooks and raised go.
    reg ready = 1'b0;
    reg go = 1'b0;

    // With +link_start_phase=T the lanes and the forwarded clock start at the
    // first time after go that lies T ns into an event of 600 ns, so the
    // receivers' frame counter starts at the same place in the frame
    // whenever the bench raises go.
    real    start_phase = -1.0;

    integer index;
    initial begin
        if ($value$plusargs("link_seed=%d", seed)) ;
        if ($value$plusargs("link_start_phase=%f", start_phase)) ;
        if ($value$plusargs("link_phase=%f", link_phase)) ;
        if ($value$plusargs("link_window=%f", window)) ;
        if ($value$plusargs("link_skew=%f", skew_limit)) ;
        if ($value$plusargs("link_drift=%f", link_drift)) ;
        if ($value$plusargs("late_layers=%h", late_layers)) ;
        if ($value$plusargs("late_layers_ns=%f", late_ns)) ;
        if ($value$plusargs("blank_marker_layers=%h", blank_marker_layers)) ;
        for (index = 0; index < PAIRS; index = index + 1) begin
            marker_off_first[index] = -1;
            marker_off_last[index] = -2;
        end
        for (index = 0; index < PAIRS / 2; index = index + 1) begin
            override_first[index] = -1;
            override_last[index] = -2;
            override_payload[index] = 0;
        end
        draw_skews();
        ready = 1'b1;
    end

    // Skews are spread evenly over the range and shuffled, so every pair
    // differs from every other by at least one step.
    task draw_skews;
        integer i, j;
        real held;
        begin
            for (i = 0; i < PAIRS; i = i + 1)
                skew[i] = -skew_limit + 2.0 * skew_limit * i / (PAIRS - 1);
            index = seed;
            for (i = PAIRS - 1; i > 0; i = i - 1) begin
                j = {$random(index)} % (i + 1);
                held = skew[i];
                skew[i] = skew[j];
                skew[j] = held;
            end
        end
    endtask

    task load(input string folder);
        integer file, e;
        begin
            for (e = 0; e < PAIRS * MAX_EVENTS; e = e + 1)
                frames[e] = 0;
            file = $fopen({folder, "/pairs.hex"}, "r");
            if (file == 0) begin
                $display("link_driver: cannot open %s/pairs.hex", folder);
                event_count = 0;
            end else begin
                $fclose(file);
                $readmemh({folder, "/pairs.hex"}, frames);
                event_count = 0;
                for (e = 0; e < MAX_EVENTS; e = e + 1)
                    if (frames[e * PAIRS][FRAME_BITS-1 -: 8] == 8'hE4)
                        event_count = e + 1;
            end
        end
    endtask

    // Slow drifts, triangle waves
    function real triangle(input real t, input real amplitude, input real period);
        real x;
        begin
            x = t / period - $floor(t / period);
            triangle = amplitude * (x < 0.5 ? 4.0 * x - 1.0 : 3.0 - 4.0 * x);
        end
    endfunction

    function real link_offset(input real t);
        link_offset = link_phase + triangle(t, link_drift, link_drift_period);
    endfunction

    function real clock_offset(input real t);
        clock_offset = triangle(t, clock_drift, clock_drift_period);
    endfunction

    function integer case_event(input integer e);
        if (calibration_events <= 0 || calibration_events >= event_count)
            case_event = event_count > 0 ? e % event_count : 0;
        else if (e <= calibration_last)
            case_event = e % calibration_events;
        else
            case_event = calibration_events + (e - calibration_last - 1) % (event_count - calibration_events);
    endfunction

    // Frame of pair p in sent event e, with the hooks applied
    function [FRAME_BITS-1:0] pair_frame(input integer p, input integer e);
        reg [FRAME_BITS-1:0] frame;
        reg [559:0] payload;
        integer layer;
        begin
            layer = p / 2;
            frame = event_count > 0 ? frames[case_event(e) * PAIRS + p] : 0;
            if (e >= override_first[layer] && e <= override_last[layer]) begin
                payload = override_payload[layer];
                frame = {8'hE4, p % 2 == 0 ? payload[559:280] : payload[279:0]};
            end
            if ((e == crc_error_event && p == 2 * crc_error_layer + 1) ||
                    (crc_burst_layers[layer] && p % 2 == 1 && e >= crc_burst_first && e <= crc_burst_last))
                frame[0] = ~frame[0];
            if (e >= marker_off_first[p] && e <= marker_off_last[p])
                frame[FRAME_BITS-1 -: 8] = ~frame[FRAME_BITS-1 -: 8];
            if (blank_marker_layers[layer] && e <= blank_marker_last)
                frame[FRAME_BITS-1 -: 8] = 8'h00;
            pair_frame = frame;
        end
    endfunction

    function real bit_time(input integer p, input integer n);
        real nominal;
        begin
            nominal = n * BIT;
            bit_time = nominal + link_offset(nominal) + skew[p] + (late_layers[p / 2] ? late_ns : 0.0);
        end
    endfunction

    // Time of the first marker bit of event e on the earliest pair
    function real event_time(input integer e);
        real earliest;
        integer p;
        begin
            earliest = bit_time(0, e * FRAME_BITS);
            for (p = 1; p < PAIRS; p = p + 1)
                if (bit_time(p, e * FRAME_BITS) < earliest)
                    earliest = bit_time(p, e * FRAME_BITS);
            event_time = earliest;
        end
    endfunction

    task stop_links(input real start, input real length);
        begin
            link_stop_start = start;
            link_stop_end = start + length;
        end
    endtask

    task wait_until(input real t);
        if (t > $realtime)
            #(t - $realtime);
    endtask

    task wait_start;
        real start;
        begin
            wait (go);
            if (start_phase >= 0.0) begin
                start = FRAME_BITS * BIT * $floor($realtime / (FRAME_BITS * BIT)) + start_phase;
                if (start < $realtime)
                    start = start + FRAME_BITS * BIT;
                wait_until(start);
            end
        end
    endtask

    // Data pairs. Only edges that change the level are scheduled, and the
    // line carries a random bit for the unreliable window around the edge.
    genvar g;
    generate
        for (g = 0; g < PAIRS; g = g + 1) begin : lane
            initial begin : drive
                integer n, e, lane_seed;
                reg [FRAME_BITS-1:0] frame;
                reg level, next;
                real edge_time;
                lane_seed = seed * 7919 + g;
                data[g] = 1'b0;
                level = 1'b0;
                n = 0;
                wait_start();
                forever begin
                    e = n / FRAME_BITS;
                    if (n % FRAME_BITS == 0)
                        frame = pair_frame(g, e);
                    next = frame[FRAME_BITS-1 - n % FRAME_BITS];
                    edge_time = bit_time(g, n);
                    if (g == disturb_pair && edge_time >= disturb_start && edge_time < disturb_end)
                        next = $random(lane_seed) & 1;

                    // A lane held low never changes level, so it waits once
                    // a frame to let time advance.
                    if (g / 2 == failed_layer && e >= failed_from) begin
                        next = failed_random ? $random(lane_seed) & 1 : 1'b0;
                        if (n % FRAME_BITS == 0)
                            wait_until(edge_time - window);
                    end
                    if (edge_time >= link_stop_start && edge_time < link_stop_end)
                        next = 1'b0;
                    if (next != level) begin
                        wait_until(edge_time - window / 2.0);
                        data[g] = $random(lane_seed) & 1;
                        wait_until(edge_time + window / 2.0);
                        data[g] = next;
                        level = next;
                    end
                    n = n + 1;
                end
            end
        end
    endgenerate

    // Forwarded clock, edges at the data bit centers
    initial begin : forward
        integer n;
        real nominal, edge_time;
        clock = 1'b0;
        n = 0;
        wait_start();
        forever begin
            nominal = (n + 0.5) * BIT;
            edge_time = nominal + link_offset(nominal) + clock_offset(nominal);
            wait_until(edge_time);
            if ((edge_time >= clock_stop_start && edge_time < clock_stop_end) ||
                    (edge_time >= link_stop_start && edge_time < link_stop_end))
                clock = 1'b0;
            else
                clock = n % 2 == 0;
            n = n + 1;
        end
    end

    // Bunch clock, the time reference of the bench. With +bunch_clock_absent
    // it stays low until the testbench ends the stop.
    initial begin : bunch
        integer k;
        real edge_time;
        bunch_clock = 1'b0;
        if ($test$plusargs("bunch_clock_absent")) begin
            bunch_stop_start = 0.0;
            bunch_stop_end = 1.0e12;
        end
        k = 0;
        forever begin
            edge_time = k * BX / 2.0;
            wait_until(edge_time);
            if (edge_time >= bunch_stop_start && edge_time < bunch_stop_end)
                bunch_clock = 1'b0;
            else
                bunch_clock = k % 2 == 0;
            k = k + 1;
        end
    end

endmodule
