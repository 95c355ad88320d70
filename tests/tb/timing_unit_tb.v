// Timing unit alone: event numbering, acquisition through relocks and false locks, output enable
`timescale 1ns/1fs
module timing_unit_tb;

    `include "tb_report.vh"

    localparam real BX = 25.0;
    localparam real TX = 25.0 / 3.0;
    localparam real RX = 25.0 / 3.0;
    localparam real CORE = 10.0;
    localparam real LINK = 50.0 / 3.0;
    localparam real START = 100.0;
    localparam real SLOT = 600.0;
    localparam integer FRAME = 72;
    localparam integer LAYERS = 14;

    localparam integer CORE_START = 4;
    localparam integer GUARD_RX = 3;
    localparam integer ARRIVAL_RX = 78;
    localparam integer OUTPUT_BX = 89;

    // Every link start runs twice, with PLL B a crossing apart, so the two
    // units of a pair always sit in opposite phase cases.
    localparam integer STARTS = 5;
    localparam [6*STARTS-1:0] LINK_STARTS = {6'd35, 6'd7, 6'd2, 6'd1, 6'd0};
    localparam integer UNITS = 2 * STARTS;

    string  scenario;
    integer false_cycle;
    integer failed_layer;

    // ------------------------------------------------------------------
    // clocks, each edge placed from its absolute time
    // ------------------------------------------------------------------

    reg bx_clk = 0, bx_shift_clk = 0, tx_sclk = 0, rx_sclk = 0;
    reg [1:0] core_clk = 2'b00, link_clk = 2'b00;

    initial begin : bx_gen
        integer n;
        #(START);
        for (n = 1; ; n = n + 1) begin
            bx_clk = 1; #(BX / 2); bx_clk = 0;
            #(START + n * BX - $realtime);
        end
    end

    // PLL A, one VCO period behind bx_clk
    initial begin : shift_gen
        integer n;
        #(START + BX / 12.0);
        for (n = 1; ; n = n + 1) begin
            bx_shift_clk = 1; #(BX / 2); bx_shift_clk = 0;
            #(START + BX / 12.0 + n * BX - $realtime);
        end
    end

    initial begin : tx_gen
        integer n;
        #(START);
        for (n = 1; ; n = n + 1) begin
            tx_sclk = 1; #(TX / 2); tx_sclk = 0;
            #(START + n * TX - $realtime);
        end
    end

    genvar pll;
    generate
        for (pll = 0; pll < 2; pll = pll + 1) begin : pll_b
            initial begin : core_gen
                integer n;
                #(START + pll * BX);
                for (n = 1; ; n = n + 1) begin
                    core_clk[pll] = 1; #(CORE / 2); core_clk[pll] = 0;
                    #(START + pll * BX + n * CORE - $realtime);
                end
            end
            initial begin : link_gen
                integer n;
                #(START + pll * BX);
                for (n = 1; ; n = n + 1) begin
                    link_clk[pll] = 1; #(LINK / 2); link_clk[pll] = 0;
                    #(START + pll * BX + n * LINK - $realtime);
                end
            end
        end
    endgenerate

    // rx_sclk with a phase that drifts towards drift_target, 10 ps per
    // cycle. Edges that fall in a stop are left out, and rx_count numbers
    // every edge on the grid, so the layer frames keep their timeline. A
    // stop moves the grid by rx_stop_shift, as a new CLKDIVF phase would.
    localparam real DRIFT_STEP = 0.01;
    real rx_offset = 3.1;
    real rx_drift = 0.0;
    real drift_target = 0.0;
    real rx_stop_start = -1.0;
    real rx_stop_end = -1.0;
    real rx_stop_shift = 0.0;
    integer rx_count = 0;
    initial begin : rx_gen
        integer n;
        if ($value$plusargs("rx_offset=%f", rx_offset)) ;
        #(START + rx_offset);
        for (n = 1; ; n = n + 1) begin
            rx_count = n - 1;
            if ($realtime >= rx_stop_start && $realtime < rx_stop_end) begin
                rx_drift = rx_drift + rx_stop_shift;
                drift_target = drift_target + rx_stop_shift;
                rx_stop_shift = 0.0;
                #(RX / 2);
            end else begin
                rx_sclk = 1; #(RX / 2); rx_sclk = 0;
            end
            if (rx_drift < drift_target)
                rx_drift = rx_drift + DRIFT_STEP < drift_target ? rx_drift + DRIFT_STEP : drift_target;
            else if (rx_drift > drift_target)
                rx_drift = rx_drift - DRIFT_STEP > drift_target ? rx_drift - DRIFT_STEP : drift_target;
            // After a stop that moves the grid back by half a cycle the next
            // edge is due at once, and rounding can make its delay slightly
            // negative, which would stop the clock for good.
            if (START + rx_offset + rx_drift + n * RX - $realtime > 0.0)
                #(START + rx_offset + rx_drift + n * RX - $realtime);
        end
    end

    // ------------------------------------------------------------------
    // units
    // ------------------------------------------------------------------

    reg bx_reset = 1, core_reset = 1, link_reset = 1, tx_reset = 1, rx_reset = 1;
    reg bx_clock_present = 0;
    reg [LAYERS-1:0] layer_frame_done = 0;

    // resets released in their own domains, both PLL B phases from one
    initial begin
        #(300);
        @(posedge bx_clk) bx_reset <= 0;
    end
    always @(posedge core_clk[0]) if ($realtime > 300) core_reset <= 0;
    always @(posedge link_clk[0]) if ($realtime > 300) link_reset <= 0;
    always @(posedge tx_sclk) if ($realtime > 300) tx_reset <= 0;
    reg rx_hold = 0;
    always @(posedge rx_sclk) if ($realtime > 300 && !rx_hold) rx_reset <= 0;
    initial #200 bx_clock_present = 1;

    integer acquired_strobes [0:2*STARTS-1];

    genvar unit;
    generate
        for (unit = 0; unit < UNITS; unit = unit + 1) begin : units
            localparam integer LINK_START = LINK_STARTS[6*(unit/2) +: 6];
            localparam integer PLL = unit % 2;

            wire core_event_start, link_event_start, tx_event_start, tx_enable, phase_acquired;
            wire [23:0] event_number;
            wire [3:0] phase_case;
            wire [7:0] latency_bx;

            timing_unit #(
                .CORE_START(CORE_START), .LINK_START(LINK_START),
                .GUARD_RX(GUARD_RX), .ARRIVAL_RX(ARRIVAL_RX), .OUTPUT_BX(OUTPUT_BX)
            ) timing (
                .bx_clk(bx_clk), .bx_reset(bx_reset), .bx_shift_clk(bx_shift_clk),
                .core_clk(core_clk[PLL]), .core_reset(core_reset),
                .link_clk(link_clk[PLL]), .link_reset(link_reset),
                .tx_sclk(tx_sclk), .tx_reset(tx_reset),
                .rx_sclk(rx_sclk), .rx_reset(rx_reset),
                .layer_frame_done(layer_frame_done), .bx_clock_present(bx_clock_present),
                .core_event_start(core_event_start), .link_event_start(link_event_start),
                .tx_event_start(tx_event_start), .event_number(event_number),
                .tx_enable(tx_enable), .phase_acquired(phase_acquired),
                .phase_case(phase_case), .latency_bx(latency_bx)
            );

            always @(posedge link_clk[PLL]) begin
                #0.1;
                if (link_event_start)
                    link_strobe(LINK_START, PLL, unit / 2, event_number, phase_case);
            end
        end
    endgenerate

    // The bx_clk and rx_sclk domains are alike in every unit, so the first
    // unit stands for all of them in the checks of the acquisition.
    wire        phase_acquired = units[0].phase_acquired;
    wire        tx_enable = units[0].tx_enable;
    wire        tx_event_start = units[0].tx_event_start;
    wire [7:0]  latency_bx = units[0].latency_bx;

    // ------------------------------------------------------------------
    // layer frames
    // ------------------------------------------------------------------

    // Completion cycle of each layer within its frame, -1 while it is
    // absent. A pulse is launched at the rx_sclk edge that begins its cycle,
    // as from a receiver's register, and the arrival is that edge.
    integer completion [0:LAYERS-1];
    integer arrival_cycle = 40;
    real    arrival_time = -1.0;
    integer layer;

    always @(posedge rx_sclk) begin
        for (layer = 0; layer < LAYERS; layer = layer + 1)
            layer_frame_done[layer] <= completion[layer] == rx_count % FRAME;
        if (rx_count % FRAME == arrival_cycle)
            arrival_time = $realtime;
    end

    task set_layers(input integer first, input integer last, input integer cycle);
        integer l;
        for (l = first; l <= last; l = l + 1)
            completion[l] = cycle;
    endtask

    task drift_to(input real target);
        begin
            drift_target = target;
            while (rx_drift != drift_target)
                @(posedge rx_sclk);
        end
    endtask

    // ------------------------------------------------------------------
    // event edges and the reference event count
    // ------------------------------------------------------------------

    localparam integer HISTORY = 8;
    real    edge_time [0:HISTORY-1];
    reg     edge_counted [0:HISTORY-1];
    integer edge_number [0:HISTORY-1];
    integer edges = 0;
    integer count = 0;
    reg     counting = 0;
    real    edge_distance = -1.0;

    real    rise_time = -1.0;
    real    fall_time = -1.0;
    reg     acquired_once = 0;
    reg     keep_phase = 0;
    real    kept_edge = -1.0;
    real    home_edge = -1.0;
    real    last_acquired_edge = -1.0;

    always @(posedge phase_acquired) begin
        rise_time = $realtime;
        acquired_once = 1;
    end
    always @(negedge phase_acquired) fall_time = $realtime;

    always @(phase_acquired)
        if ($realtime > 0)
            $display("%0.2f ns: phase_acquired %b, h %0d", $realtime, phase_acquired,
                     units[0].timing.held_distance);

    // Values are read ahead of the nonblocking updates, so phase_acquired is
    // the level before the edge and phase_next the count that the edge sets.
    always @(posedge bx_clk) begin : event_edges
        reg acquired_before;
        integer slot;
        acquired_before = phase_acquired;
        if (!acquired_before)
            counting = 0;
        if (acquired_once) begin
            check("latency register nonzero after the first acquisition", latency_bx != 0,
                  $sformatf("latency_bx %0d", latency_bx));
            if (keep_phase)
                check("phase_acquired held through relocks", acquired_before, "phase_acquired low");
        end
        if (!bx_reset && units[0].timing.phase_next == 5'd0) begin
            slot = edges % HISTORY;
            if (acquired_before) begin
                count = counting ? count + 1 : 0;
                counting = 1;
            end
            if (keep_phase && acquired_before && kept_edge < 0.0)
                kept_edge = $realtime;
            if (kept_edge >= 0.0)
                check("event edge fixed through relocks", near(wrap($realtime - kept_edge, SLOT), 0.0),
                      $sformatf("edge %0.2f ns away from its place", wrap($realtime - kept_edge, SLOT)));
            if (home_edge >= 0.0 && acquired_before)
                check("event edge back at its place before the reset", near(wrap($realtime - home_edge, SLOT), 0.0),
                      $sformatf("edge %0.2f ns away from its place", wrap($realtime - home_edge, SLOT)));
            if (acquired_before)
                last_acquired_edge = $realtime;
            edge_time[slot] = $realtime;
            edge_counted[slot] = acquired_before;
            edge_number[slot] = count;
            edge_distance = arrival_time >= 0.0 ? $realtime - arrival_time : -1.0;
            edges = edges + 1;
        end
    end

    function bit near(input real a, input real b);
        near = a - b < 0.01 && b - a < 0.01;
    endfunction

    // value modulo period, from -period / 2 to period / 2
    function real wrap(input real value, input real period);
        wrap = value - period * $floor(value / period + 0.5);
    endfunction

    // 0 when the edge sits on a rising edge of the clock, 1 when on a falling one
    function integer half_phase(input real at, input real origin, input real period);
        half_phase = $rtoi((at - origin) / (period / 2.0) + 0.5) % 2;
    endfunction

    // A strobe belongs to the slot whose event edge lies at the strobe's
    // place in the specification's table, in the case that the edge gives.
    // A strobe may come at the place of an edge that a shift took away.
    task link_strobe(input integer link_start, input integer pll_offset, input integer pair,
                     input [23:0] number, input [3:0] cases);
        integer k, slot, found, link_case, core_case;
        real strobe_at, slot_edge, place;
        begin
            strobe_at = $realtime - 0.1;
            slot_edge = -1.0;
            for (k = 0; k < 2; k = k + 1) begin
                place = strobe_at - (link_start + (k ? 0.5 : 1.0)) * LINK;
                if (near(place, START + BX * $rtoi((place - START) / BX + 0.5))
                    && half_phase(place, START + pll_offset * BX, LINK) == k)
                    slot_edge = place;
            end
            found = -1;
            for (k = 1; k <= HISTORY && k <= edges; k = k + 1) begin
                slot = (edges - k) % HISTORY;
                if (near(edge_time[slot], slot_edge))
                    found = slot;
            end
            link_case = half_phase(slot_edge, START + pll_offset * BX, LINK);
            core_case = half_phase(slot_edge, START + pll_offset * BX, CORE);

            if (phase_acquired && rise_time < strobe_at - SLOT && fall_time < rise_time)
                check("link strobe placed from its event edge", found >= 0,
                      $sformatf("LINK_START %0d, PLL B offset %0d, no event edge at its place",
                                link_start, pll_offset));

            if (found >= 0 && edge_counted[found] && fall_time < slot_edge) begin
                check($sformatf("event number, LINK_START %0d", link_start),
                      number == edge_number[found],
                      $sformatf("PLL B case %0d, event_number %0d, event edge at %0.2f ns counted %0d",
                                link_case, number, slot_edge, edge_number[found]));
                check("phase_case against the clock phases",
                      cases[3] && cases[2] == link_case[0] && cases[1] == core_case[0],
                      $sformatf("phase_case %b, link case %0d, core case %0d", cases, link_case, core_case));
                acquired_strobes[2 * pair + link_case] = acquired_strobes[2 * pair + link_case] + 1;
            end else if (slot_edge >= 0.0 && !phase_acquired && rise_time < slot_edge && fall_time < slot_edge)
                check("event number 0 while the phase is not acquired", number == 0,
                      $sformatf("LINK_START %0d, event_number %0d, slot place %0.2f ns, %0s", link_start,
                                number, slot_edge, found >= 0 ? "event edge there" : "no event edge there"));
        end
    endtask

    // ------------------------------------------------------------------
    // tx_enable
    // ------------------------------------------------------------------

    // The acquisition reaches tx_sclk through two flip-flops, or three when
    // the first resolves late, so a tx strobe that begins within three
    // cycles of the rise may or may not count as the first.
    integer tx_strobes = 0;
    reg     tx_unsure = 0;
    reg     last_enable = 0;
    always @(posedge phase_acquired) begin
        tx_strobes = 0;
        tx_unsure = 0;
    end

    always @(posedge tx_sclk) begin : enable_checks
        real strobe_at;
        #0.1;
        strobe_at = $realtime - 0.1;
        if (tx_enable && !last_enable && !tx_event_start)
            check("tx_enable rises at the fourth tx strobe after phase_acquired", 0, "rise outside a strobe cycle");
        if (tx_enable)
            check("tx_enable low while phase_acquired is low",
                  phase_acquired || (acquired_once && strobe_at - fall_time < 4.5 * TX),
                  $sformatf("phase_acquired low since %0.2f ns", fall_time));
        if (tx_event_start && phase_acquired && rise_time < strobe_at) begin
            if (strobe_at - rise_time < 3.0 * TX + 0.01) begin
                tx_unsure = 1;
                check("tx_enable rises at the fourth tx strobe after phase_acquired", !tx_enable,
                      "high in the first strobe");
            end else begin
                tx_strobes = tx_strobes + 1;
                if (tx_strobes != 3 || !tx_unsure)
                    check("tx_enable rises at the fourth tx strobe after phase_acquired",
                          tx_enable == (tx_strobes >= 4),
                          $sformatf("tx_enable %b in tx strobe %0d after phase_acquired at %0.2f ns",
                                    tx_enable, tx_strobes, rise_time));
            end
        end
        last_enable = tx_enable;
    end

    // ------------------------------------------------------------------
    // final place of the event edge
    // ------------------------------------------------------------------

    // After the last acquisition the edge must lie where a first acquisition
    // on the true frames puts it, and the register must read its figure. A
    // run that moved rx_sclk itself has moved the arrival against a kept
    // edge, so there only the register is checked.
    reg arrival_moved = 0;

    function bit placed_since(input real retaken_after);
        integer h;
        real d;
        begin
            h = units[0].timing.held_distance;
            d = edge_distance / RX;
            placed_since = phase_acquired && rise_time > retaken_after && units[0].timing.held_valid
                        && h >= 3 && h <= 5 && d >= 2.75 - 0.01 && d <= 5.75 + 0.01
                        && d >= h - 0.25 - 0.01 && d <= h + 0.75 + 0.01;
        end
    endfunction

    task final_place(input real retaken_after);
        integer h;
        real d;
        begin
            h = units[0].timing.held_distance;
            d = edge_distance / RX;
            if (!arrival_moved)
                check("event edge placed from the true frames", placed_since(retaken_after),
                      $sformatf("phase_acquired %b since %0.2f ns, h %0d, edge %0.3f rx cycles after the arrival",
                                phase_acquired, rise_time, h, d));
            check("latency register reads the design figure",
                  latency_bx == OUTPUT_BX + (h + ARRIVAL_RX) / 3 + 1,
                  $sformatf("latency_bx %0d with h %0d", latency_bx, h));
            $display("%s: h %0d, edge %0.3f rx cycles after the arrival, latency_bx %0d",
                     scenario, h, d, latency_bx);
        end
    endtask

    // ------------------------------------------------------------------
    // scenarios
    // ------------------------------------------------------------------

    task wait_slots(input integer slots);
        #(slots * SLOT);
    endtask

    task wait_acquired(input integer slots);
        integer n;
        begin
            for (n = 0; n < slots * 24 && phase_acquired !== 1'b1; n = n + 1)
                @(posedge bx_clk);
            check("phase acquired", phase_acquired === 1'b1, $sformatf("not within %0d slots", slots));
        end
    endtask

    task hold_phase;
        begin
            keep_phase = 1;
            declare("phase_acquired held through relocks");
            declare("event edge fixed through relocks");
        end
    endtask

    task release_phase;
        begin
            keep_phase = 0;
            kept_edge = -1.0;
        end
    endtask

    // Layers that have moved and are most of the group end the acquisition
    // with two counted measurements. After the shift one more takes it
    // again, or two when a layer that was away is back and the larger group
    // takes the distance afresh. A measurement takes up to three slots, the
    // shift up to one and the wait after it two. One slot more covers the
    // first moved frame, and three a measurement already under way.
    localparam integer PLACE_SLOTS = 19;

    task wait_placed(input real moved_at, input integer slots);
        begin
            declare("event edge placed from the true frames within the bound");
            while ($realtime < moved_at + slots * SLOT && !placed_since(moved_at))
                @(posedge bx_clk);
            check("event edge placed from the true frames within the bound", placed_since(moved_at),
                  $sformatf("phase_acquired %b since %0.2f ns, %0d slots after %0.2f ns", phase_acquired,
                            rise_time, slots, moved_at));
            if (placed_since(moved_at)) begin
                $display("%0.2f ns: placed from the true frames %0.1f slots after the move", $realtime,
                         ($realtime - moved_at) / SLOT);
                hold_phase;
            end
        end
    endtask

    // A re-acquisition takes its edge only from a whole group, or from the
    // layers that deliver once no group has shrunk for WHOLE_SLOTS. The
    // last whole group can be measured up to three slots before its layers
    // stop, so the low window ends four slots early.
    localparam integer WHOLE_SLOTS = 256;

    // Measurements are decided three slots apart. A decision that shifts
    // the count is followed by the acquisition within SHIFT_SLOTS, because
    // the shift waits up to one slot and then 48 crossings, and the
    // measurement that confirms is decided in the next three.
    localparam integer MEASURE_SLOTS = 3;
    localparam integer SHIFT_SLOTS = 3 + MEASURE_SLOTS;

    // An rx_reset throws away the measurement under way, and the first group
    // after the release has no arrival because the group before it is
    // unknown, so the reset costs a measurement and one slot.
    localparam integer RX_RESET_SLOTS = MEASURE_SLOTS + 1;

    // The first group after a return is not whole, because the group before
    // its arrival is small, but the next one is. The measurement under way
    // may still hold the first, so a whole group is decided within two
    // measurements of the return.
    localparam integer SETTLE_SLOTS = 2 * MEASURE_SLOTS + SHIFT_SLOTS;

    // When the ten stop, the first group of the four alone has no arrival,
    // because it holds fewer than half of the group before it. The next one
    // is the shrink, decided within seven slots of the stop even when a bx
    // reset at the stop adds its 64 crossings.
    localparam integer SHRINK_SLOTS = 7;

    // A layer that fails for good while the phase is acquired lowers W
    // within eight slots past WHOLE_SLOTS. The smaller groups are measured
    // within four slots of the failure and the next decision follows
    // within three.
    localparam integer LOWER_SLOTS = 8;

    real partial_from = -1.0;
    real partial_until = -1.0;

    always @(posedge bx_clk)
        if (partial_from >= 0.0 && $realtime >= partial_from && $realtime < partial_until)
            check("no acquisition from a partial group", !phase_acquired,
                  $sformatf("phase_acquired high since %0.2f ns, low expected until %0.2f ns",
                            rise_time, partial_until));

    task wait_acquired_by(input real deadline, input string name);
        begin
            while ($realtime < deadline && phase_acquired !== 1'b1)
                @(posedge bx_clk);
            check(name, phase_acquired === 1'b1, $sformatf("not by %0.2f ns", deadline));
            $display("%0.2f ns: %s, phase_acquired %b", $realtime, name, phase_acquired);
        end
    endtask

    task wait_until(input real at);
        if (at > $realtime)
            #(at - $realtime);
    endtask

    // stored distance and latency figure across a bx reset
    integer distance_before;
    integer latency_before;
    real    edge_before;

    task keep_figures;
        begin
            distance_before = units[0].timing.held_distance;
            latency_before = latency_bx;
            edge_before = last_acquired_edge;
            declare("event edge back at its place before the reset");
            declare("stored distance kept through the reset");
            declare("latency register kept through the reset");
        end
    endtask

    task check_figures;
        begin
            check("stored distance kept through the reset", units[0].timing.held_distance == distance_before,
                  $sformatf("h %0d, %0d before the reset", units[0].timing.held_distance, distance_before));
            check("latency register kept through the reset", latency_bx == latency_before,
                  $sformatf("latency_bx %0d, %0d before the reset", latency_bx, latency_before));
        end
    endtask

    task pulse_bx_reset;
        begin
            bx_reset = 1;
            #(300.0);
            @(posedge bx_clk) bx_reset <= 0;
        end
    endtask

    // released at the first rx_sclk edge after the 200 ns
    task pulse_rx_reset;
        begin
            rx_hold = 1;
            rx_reset = 1;
            #(200.0);
            rx_hold = 0;
        end
    endtask

    // bx reset, or a loss of the bunch clock for +loss_ns, with bx_reset
    // held through the loss as well when +loss_reset is given
    real loss_ns;
    real restart_at;
    reg  loss_reset;

    task restart_bunch;
        begin
            restart_at = $realtime;
            if (loss_ns > 0.0) begin
                bx_clock_present = 0;
                if (loss_reset)
                    bx_reset = 1;
                #(loss_ns);
                bx_clock_present = 1;
                if (loss_reset)
                    @(posedge bx_clk) bx_reset <= 0;
            end else
                pulse_bx_reset;
        end
    endtask

    // The first acquisition after the restart must place the edge itself.
    // A wrong edge is left for two measurements or more, so two slots after
    // the rise it is still in place.
    task first_place(input real after);
        real first_rise;
        begin
            declare("edge placed at the first acquisition after the restart");
            wait_acquired(40);
            first_rise = rise_time;
            wait_slots(2);
            check("edge placed at the first acquisition after the restart",
                  placed_since(after) && rise_time == first_rise,
                  $sformatf("phase_acquired %b since %0.2f ns, first rise %0.2f ns, h %0d, edge %0.3f rx cycles after the arrival",
                            phase_acquired, rise_time, first_rise, units[0].timing.held_distance,
                            edge_distance / RX));
        end
    endtask

    // edge against the arrival across the restart, for runs that moved
    // rx_sclk before it
    real arrival_edge_before;

    task keep_arrival_edge;
        begin
            arrival_edge_before = edge_distance;
            declare("event edge kept against the arrival");
        end
    endtask

    task check_arrival_edge;
        check("event edge kept against the arrival", near(edge_distance, arrival_edge_before),
              $sformatf("edge %0.3f rx cycles after the arrival, %0.3f before the restart",
                        edge_distance / RX, arrival_edge_before / RX));
    endtask

    // Layers that return one at a time come back in a shuffled order, each
    // in the cycle that it had before it stopped.
    integer home_cycle [0:LAYERS-1];
    integer return_order [0:LAYERS-1];
    integer order_seed = 1;

    task keep_home;
        integer l;
        for (l = 0; l < LAYERS; l = l + 1)
            home_cycle[l] = completion[l];
    endtask

    task shuffle_layers(input integer first, input integer last);
        integer j, k, held;
        begin
            for (j = 0; j <= last - first; j = j + 1)
                return_order[j] = first + j;
            for (j = last - first; j > 0; j = j - 1) begin
                k = {$random(order_seed)} % (j + 1);
                held = return_order[j];
                return_order[j] = return_order[k];
                return_order[k] = held;
            end
        end
    endtask

    task return_layers(input integer layers, input integer gap);
        integer j;
        for (j = 0; j < layers; j = j + 1) begin
            completion[return_order[j]] = home_cycle[return_order[j]];
            $display("%0.2f ns: layer %0d back in cycle %0d", $realtime, return_order[j],
                     home_cycle[return_order[j]]);
            wait_slots(gap);
        end
    endtask

    // A fault in one unit's event count, for showing that the number check can fail
    initial
        if ($test$plusargs("plant_number")) begin
            wait (phase_acquired);
            wait_slots(6);
            units[4].timing.slot_count = units[4].timing.slot_count + 1;
        end

    integer i;
    real rx_stop_ns;
    integer gap;
    integer drop_slots;
    integer failures;
    integer rx_shift;
    real drift_ns;
    real relock_at;
    integer absent_slots;
    integer main_cycle;
    integer late;
    integer away_slots;
    real away_at;
    real back_at;
    real failed_at;
    integer stop_slots;
    integer fail_wait;
    integer stop_first;
    integer stop_last;
    integer reset_slots;
    integer moved_cycle;
    integer rx_reset_slots;
    integer false_layers;
    integer false_offset;
    real join_slots;
    integer first_layers;
    real shrink_at;
    reg  first_four;
    reg  expect_kept;
    reg  join_first;
    real join_at;
    real restart_ns;
    real rx_reset_ns;
    real stop_at;
    reg  relock_first;

    // rx_sclk drifted by +drift_ns in eight steps, two slots apart, and
    // with +rx_shift moved half a cycle the same way in a stop of 100 ns
    task drift_steps;
        integer step;
        begin
            for (step = 1; step <= 8; step = step + 1) begin
                drift_to(drift_ns * step / 8.0);
                wait_slots(2);
            end
            if (rx_shift != 0) begin
                rx_stop_start = $realtime + SLOT;
                rx_stop_end = rx_stop_start + 100.0;
                rx_stop_shift = rx_shift * RX / 2.0;
                wait_slots(5);
            end
        end
    endtask

    // last store of the distance and the layers then read as moved, and
    // the last shift of the count
    real    store_at = -1.0;
    integer moved_at_store = 0;
    real    shift_at = -1.0;
    always @(units[0].timing.held_toggle) begin
        store_at = $realtime;
        moved_at_store = $countones(units[0].timing.layer_moved);
    end
    always @(posedge bx_clk)
        if (units[0].timing.shift_apply)
            shift_at = $realtime;

    initial begin
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "number";
        if (!$value$plusargs("false_cycle=%d", false_cycle))
            false_cycle = 33;
        if (!$value$plusargs("failed_layer=%d", failed_layer))
            failed_layer = 13;
        if (!$value$plusargs("gap=%d", gap))
            gap = 1;
        if (!$value$plusargs("drop_slots=%d", drop_slots))
            drop_slots = 6;
        if (!$value$plusargs("failures=%d", failures))
            failures = 1;
        if (!$value$plusargs("rx_shift=%d", rx_shift))
            rx_shift = 0;
        if (!$value$plusargs("drift_ns=%f", drift_ns))
            drift_ns = 0.0;
        if ($value$plusargs("order_seed=%d", order_seed)) ;
        if (!$value$plusargs("absent_slots=%d", absent_slots))
            absent_slots = 30;
        if (!$value$plusargs("main_cycle=%d", main_cycle))
            main_cycle = 40;
        if (!$value$plusargs("late=%d", late))
            late = 2;
        if (!$value$plusargs("away_slots=%d", away_slots))
            away_slots = 40;
        if (!$value$plusargs("stop_slots=%d", stop_slots))
            stop_slots = 5;
        if (!$value$plusargs("fail_wait=%d", fail_wait))
            fail_wait = 270;
        if (!$value$plusargs("stop_first=%d", stop_first))
            stop_first = 0;
        if (!$value$plusargs("stop_last=%d", stop_last))
            stop_last = 12;
        if (!$value$plusargs("reset_slots=%d", reset_slots))
            reset_slots = 10;
        if (!$value$plusargs("moved_cycle=%d", moved_cycle))
            moved_cycle = 41;
        if (!$value$plusargs("rx_reset_slots=%d", rx_reset_slots))
            rx_reset_slots = -1;
        if (!$value$plusargs("false_layers=%d", false_layers))
            false_layers = 4;
        if (!$value$plusargs("false_offset=%d", false_offset))
            false_offset = 21;
        if (!$value$plusargs("rx_stop_ns=%f", rx_stop_ns))
            rx_stop_ns = 0.0;
        if (!$value$plusargs("join_slots=%f", join_slots))
            join_slots = 7.0;
        if (!$value$plusargs("first_layers=%d", first_layers))
            first_layers = 5;
        if (!$value$plusargs("loss_ns=%f", loss_ns))
            loss_ns = 0.0;
        loss_reset = $test$plusargs("loss_reset");
        join_first = $test$plusargs("join_first");
        if (!$value$plusargs("restart_ns=%f", restart_ns))
            restart_ns = 1000.0;
        if (!$value$plusargs("rx_reset_ns=%f", rx_reset_ns))
            rx_reset_ns = -1.0;

        // In partial_first the distance is kept after the restart when the
        // first layers complete within one cycle of the majority of all 14.
        // Kept from four layers a cycle late, it belongs to their arrival
        // and not to the one the edge is now measured from.
        expect_kept = scenario == "partial_first" && (first_layers == 10 || late <= 1);
        arrival_moved = rx_shift != 0 || drift_ns != 0.0 || (expect_kept && first_layers == 4);
        for (i = 0; i < 2 * STARTS; i = i + 1)
            acquired_strobes[i] = 0;
        set_layers(0, LAYERS - 1, 40);

        declare("phase acquired");
        declare("link strobe placed from its event edge");
        declare("phase_case against the clock phases");
        for (i = 0; i < STARTS; i = i + 1)
            declare($sformatf("event number, LINK_START %0d", LINK_STARTS[6*i +: 6]));
        declare("event number 0 while the phase is not acquired");
        declare("tx_enable rises at the fourth tx strobe after phase_acquired");
        declare("tx_enable low while phase_acquired is low");
        declare("latency register nonzero after the first acquisition");
        if (!arrival_moved)
            declare("event edge placed from the true frames");
        declare("latency register reads the design figure");

        // bx_reset in mid-slot, then an arrival ten rx cycles later
        if (scenario == "number") begin
            wait_acquired(40);
            wait_slots(12);
            #(237.0);
            bx_reset = 1;
            #(300.0);
            @(posedge bx_clk) bx_reset <= 0;
            wait_acquired(40);
            wait_slots(12);
            arrival_cycle = 50;
            set_layers(0, LAYERS - 1, 50);
            wait_slots(30);
            final_place(-1.0);

        // 5 layers in cycle 40, 2 in 41 and 7 in 43, then layer 13 absent
        // for +absent_slots
        end else if (scenario == "spread") begin
            set_layers(5, 6, 41);
            set_layers(7, 13, 43);
            arrival_cycle = 43;
            wait_acquired(40);
            hold_phase;
            wait_slots(10);
            completion[13] = -1;
            wait_slots(absent_slots);
            completion[13] = 43;
            wait_slots(15);
            final_place(-1.0);

        // 7 layers in cycle 40 and 7 in 41, layer 13 absent at either end of the drift
        end else if (scenario == "spread_drift") begin
            set_layers(7, 13, 41);
            arrival_cycle = 41;
            wait_acquired(40);
            hold_phase;
            wait_slots(5);
            drift_to(-8.0);
            wait_slots(3);
            completion[13] = -1;
            wait_slots(30);
            completion[13] = 41;
            wait_slots(8);
            drift_to(8.0);
            wait_slots(3);
            completion[13] = -1;
            wait_slots(30);
            completion[13] = 41;
            wait_slots(8);
            drift_to(0.0);
            wait_slots(8);
            final_place(-1.0);

        // layer 4 locked 7 cycles early, alone while the other 13 relock
        end else if (scenario == "false_alone") begin
            set_layers(0, LAYERS - 1, 42);
            completion[4] = 35;
            arrival_cycle = 42;
            wait_acquired(40);
            hold_phase;
            wait_slots(5);
            set_layers(0, 3, -1);
            set_layers(5, 13, -1);
            wait_slots(20);
            set_layers(0, 3, 42);
            set_layers(5, 13, 42);
            wait_slots(15);
            final_place(-1.0);

        // Layers 0 to 8 at a false offset through a calibration, then absent
        // while they relock, then back at the true cycle. With
        // +rx_reset_slots an rx_reset of 200 ns comes that many slots after
        // their return, or ends at it with 0. With +rx_stop_ns rx_sclk stops
        // for that time as the false layers leave, every layer fails with
        // them, and all come back together.
        end else if (scenario == "false_majority") begin
            set_layers(0, 8, false_cycle);
            wait_acquired(40);
            wait_slots(20);
            set_layers(0, 8, -1);
            if (rx_stop_ns > 0.0) begin
                set_layers(9, LAYERS - 1, -1);
                rx_stop_start = $realtime;
                rx_stop_end = rx_stop_start + rx_stop_ns;
            end
            wait_slots(30);
            if (rx_reset_slots == 0)
                pulse_rx_reset;
            set_layers(0, LAYERS - 1, 40);
            relock_at = $realtime;
            if (rx_reset_slots > 0) begin
                wait_slots(rx_reset_slots);
                pulse_rx_reset;
            end
            // After a stop the first group back has no arrival, which costs a slot.
            if (rx_reset_slots >= 0)
                wait_placed(relock_at, PLACE_SLOTS + RX_RESET_SLOTS);
            else if (rx_stop_ns > 0.0)
                wait_placed(relock_at, PLACE_SLOTS + 1);
            wait_until(relock_at + 40 * SLOT);
            final_place(relock_at);

        // The same with one of the true layers gone for good before the
        // false ones leave their cycle.
        end else if (scenario == "false_majority_failed") begin
            set_layers(0, 8, false_cycle);
            wait_acquired(40);
            wait_slots(10);
            completion[failed_layer] = -1;
            wait_slots(10);
            set_layers(0, 8, -1);
            wait_slots(30);
            set_layers(0, 8, 40);
            wait_slots(40);
            final_place($realtime - 40 * SLOT);

        // Every layer silent for three events, as after a stop of the input
        // links, then back at the true cycle. With +rx_stop_ns the rx_sclk
        // edges of that time are left out a slot into the pause.
        end else if (scenario == "pause") begin
            wait_acquired(40);
            hold_phase;
            wait_slots(5);
            set_layers(0, LAYERS - 1, -1);
            rx_stop_start = $realtime + SLOT;
            rx_stop_end = rx_stop_start + rx_stop_ns;
            wait_slots(3);
            set_layers(0, LAYERS - 1, 40);
            wait_slots(30);
            final_place(-1.0);

        // Spread completions as in spread, or 7 layers in cycle 40 and 7 in
        // 41 with +two_cycles. Every layer stops for +stop_slots and comes
        // back alone, +gap slots after the one before. With +rx_shift=1 or -1
        // rx_sclk stops for 100 ns in the pause and returns half a cycle
        // later or earlier, and +drift_ns drifts it before the pause.
        end else if (scenario == "spread_return") begin
            if ($test$plusargs("two_cycles")) begin
                set_layers(7, 13, 41);
                arrival_cycle = 41;
            end else begin
                set_layers(5, 6, 41);
                set_layers(7, 13, 43);
                arrival_cycle = 43;
            end
            keep_home;
            shuffle_layers(0, LAYERS - 1);
            wait_acquired(40);
            hold_phase;
            wait_slots(5);
            if (drift_ns != 0.0)
                drift_to(drift_ns);
            set_layers(0, LAYERS - 1, -1);
            if (rx_shift != 0) begin
                rx_stop_start = $realtime + SLOT;
                rx_stop_end = rx_stop_start + 100.0;
                rx_stop_shift = rx_shift * RX / 2.0;
            end
            wait_slots(stop_slots);
            return_layers(LAYERS, gap);
            wait_slots(20);
            final_place(-1.0);

        // Layers 0 and 1 locked 7 cycles ahead of the other twelve. Layers 4
        // to 13 relock for 30 slots, layer 3 stops for +drop_slots more, and
        // then every layer is back.
        end else if (scenario == "false_pair") begin
            set_layers(0, 1, 33);
            wait_acquired(40);
            hold_phase;
            wait_slots(5);
            set_layers(4, 13, -1);
            wait_slots(30);
            completion[3] = -1;
            wait_slots(drop_slots);
            set_layers(3, 13, 40);
            wait_slots(40);
            final_place(-1.0);

        // Layers 0 to 8 at a false offset through a calibration. +failures
        // of the true layers, from 13 down, fail for good one slot apart.
        // Then the false layers stop and come back alone in the true cycle.
        end else if (scenario == "false_majority_failures") begin
            keep_home;
            shuffle_layers(0, 8);
            set_layers(0, 8, false_cycle);
            wait_acquired(40);
            wait_slots(10);
            for (i = 0; i < failures; i = i + 1) begin
                completion[LAYERS - 1 - i] = -1;
                wait_slots(1);
            end
            wait_slots(10);
            set_layers(0, 8, -1);
            relock_at = $realtime;
            wait_slots(10);
            return_layers(9, gap);
            wait_slots(40);
            final_place(relock_at);

        // Layers 0 to 9 complete in +main_cycle and 10 to 13 +late cycles
        // later. The ten stop, a bx reset follows ten slots later, and the
        // ten come back +away_slots after they stopped.
        end else if (scenario == "partial_reset") begin
            set_layers(0, 9, main_cycle);
            set_layers(10, 13, main_cycle + late);
            arrival_cycle = main_cycle;
            wait_acquired(40);
            hold_phase;
            wait_slots(10);
            keep_figures;
            set_layers(0, 9, -1);
            away_at = $realtime;
            wait_slots(10);
            keep_phase = 0;
            kept_edge = -1.0;
            pulse_bx_reset;
            partial_from = $realtime;
            declare("no acquisition from a partial group");
            if (away_slots < WHOLE_SLOTS) begin
                home_edge = edge_before;
                partial_until = away_at + away_slots * SLOT;
                wait_until(partial_until);
                set_layers(0, 9, main_cycle);
                back_at = $realtime;
                wait_acquired_by(back_at + SETTLE_SLOTS * SLOT, "acquired once the whole group is back");
            end else begin
                partial_until = away_at + (WHOLE_SLOTS - 4) * SLOT;
                wait_acquired_by(away_at + (WHOLE_SLOTS + SETTLE_SLOTS) * SLOT,
                                 "acquired from a steady part after the bound");
                $display("%0.2f ns: acquired %0.1f slots after the ten stopped", $realtime,
                         ($realtime - away_at) / SLOT);
                wait_until(away_at + away_slots * SLOT);
                // The four alone may have placed the edge a crossing late,
                // and the ten must move it back.
                set_layers(0, 9, main_cycle);
                wait_slots(20);
                home_edge = edge_before;
            end
            wait_slots(30);
            check_figures;
            final_place(-1.0);

        // As false_majority_failed with the false frames 4 cycles or less
        // ahead. The true layers alone stay within reach and hold the phase.
        // The false layers come back two cycles or more from their places,
        // as most of the group, and the phase must follow them at once.
        end else if (scenario == "false_near_failed") begin
            set_layers(0, 8, false_cycle);
            wait_acquired(40);
            hold_phase;
            wait_slots(10);
            completion[failed_layer] = -1;
            wait_slots(10);
            set_layers(0, 8, -1);
            wait_slots(30);
            release_phase;
            set_layers(0, 8, 40);
            relock_at = $realtime;
            wait_placed(relock_at, PLACE_SLOTS);
            wait_slots(30);
            final_place(relock_at);

        // +failures layers from 13 down fail for good, and a bx reset comes
        // 20 slots later.
        end else if (scenario == "failed_reset") begin
            wait_acquired(40);
            wait_slots(10);
            keep_figures;
            for (i = 0; i < failures; i = i + 1)
                completion[LAYERS - 1 - i] = -1;
            failed_at = $realtime;
            wait_slots(20);
            pulse_bx_reset;
            partial_from = $realtime;
            declare("no acquisition from a partial group");
            partial_until = failed_at + (WHOLE_SLOTS - 4) * SLOT;
            home_edge = edge_before;
            wait_acquired_by(failed_at + (WHOLE_SLOTS + SETTLE_SLOTS) * SLOT,
                             "acquired from a steady part after the bound");
            $display("%0.2f ns: acquired %0.1f slots after the failures", $realtime,
                     ($realtime - failed_at) / SLOT);
            wait_slots(20);
            check_figures;
            final_place(-1.0);

        // Layer 13 fails every other event from ten slots before a bx reset
        // on. The other 13 layers must take the phase within the bound.
        end else if (scenario == "flaky_reset") begin
            wait_acquired(40);
            wait_slots(10);
            keep_figures;
            failed_at = $realtime;
            fork : flaky
                forever begin
                    completion[13] = -1;
                    wait_slots(1);
                    completion[13] = 40;
                    wait_slots(1);
                end
                begin
                    wait_slots(10);
                    pulse_bx_reset;
                    home_edge = edge_before;
                    wait_acquired_by(failed_at + (WHOLE_SLOTS + SETTLE_SLOTS) * SLOT,
                                     "acquired from a steady part after the bound");
                    disable flaky;
                end
            join
            completion[13] = 40;
            wait_slots(20);
            check_figures;
            final_place(-1.0);

        // Spread completions as in spread and layer 13 gone for good. After
        // +fail_wait slots layers +stop_first to +stop_last stop for five
        // slots and come back one at a time, +gap slots apart, each in its
        // own cycle.
        end else if (scenario == "spread_failed_relock") begin
            set_layers(5, 6, 41);
            set_layers(7, 13, 43);
            arrival_cycle = 43;
            keep_home;
            shuffle_layers(stop_first, stop_last);
            wait_acquired(40);
            hold_phase;
            wait_slots(5);
            completion[13] = -1;
            wait_slots(fail_wait);
            set_layers(stop_first, stop_last, -1);
            wait_slots(5);
            return_layers(stop_last - stop_first + 1, gap);
            wait_slots(30);
            final_place(-1.0);

        // As false_near_failed, but the false layers relock one at a time,
        // each away for two slots. The phase may move only from the seventh
        // on, when the moved layers are most of every group.
        end else if (scenario == "false_near_stagger") begin
            set_layers(0, 8, false_cycle);
            wait_acquired(40);
            hold_phase;
            wait_slots(10);
            completion[failed_layer] = -1;
            wait_slots(10);
            for (i = 0; i <= 8; i = i + 1) begin
                completion[i] = -1;
                wait_slots(2);
                completion[i] = 40;
                $display("%0.2f ns: layer %0d back in cycle 40", $realtime, i);
                if (i == 6) begin
                    release_phase;
                    relock_at = $realtime;
                end
                wait_slots(gap);
            end
            wait_placed(relock_at, PLACE_SLOTS);
            wait_slots(30);
            final_place(relock_at);

        // partial_reset with layer +failed_layer gone for good +fail_wait
        // slots before the ten stop, and the bx reset +reset_slots after
        // that. With the default 270 slots the groups of the 13 live layers
        // have not shrunk for WHOLE_SLOTS by the stop, so W is lowered to 13
        // while the phase is acquired. The re-acquisition then waits only
        // while the four alone deliver and takes the home edge once the nine
        // live early layers are back. With +fail_wait below WHOLE_SLOTS, W
        // is still 14 and the 13 are not whole, so the wait runs WHOLE_SLOTS
        // from the last shrink. That is the one to the four, measured after
        // the stop.
        end else if (scenario == "partial_reset_dead") begin
            check("scenario arguments in range", failed_layer >= 0 && failed_layer <= 9
                  && away_slots < WHOLE_SLOTS - 1
                  && (fail_wait >= WHOLE_SLOTS + LOWER_SLOTS || fail_wait <= WHOLE_SLOTS - LOWER_SLOTS),
                  $sformatf("+failed_layer=%0d +away_slots=%0d +fail_wait=%0d", failed_layer, away_slots,
                            fail_wait));
            set_layers(0, 9, main_cycle);
            set_layers(10, 13, main_cycle + late);
            arrival_cycle = main_cycle;
            wait_acquired(40);
            hold_phase;
            wait_slots(10);
            completion[failed_layer] = -1;
            wait_slots(fail_wait);
            keep_figures;
            home_edge = edge_before;
            set_layers(0, 9, -1);
            away_at = $realtime;
            wait_slots(reset_slots);
            release_phase;
            pulse_bx_reset;
            partial_from = $realtime;
            declare("no acquisition from a partial group");
            if (fail_wait >= WHOLE_SLOTS) begin
                partial_until = away_at + away_slots * SLOT;
                wait_until(partial_until);
                set_layers(0, 9, main_cycle);
                completion[failed_layer] = -1;
                back_at = $realtime;
                wait_acquired_by(back_at + SETTLE_SLOTS * SLOT, "acquired once the whole group is back");
                if (phase_acquired)
                    $display("%0.2f ns: acquired %0.1f slots after the nine came back", $realtime,
                             ($realtime - back_at) / SLOT);
            end else begin
                partial_until = away_at + (WHOLE_SLOTS - 1) * SLOT;
                wait_until(away_at + away_slots * SLOT);
                set_layers(0, 9, main_cycle);
                completion[failed_layer] = -1;
                wait_acquired_by(away_at + (SHRINK_SLOTS + WHOLE_SLOTS + MEASURE_SLOTS + SHIFT_SLOTS) * SLOT,
                                 "acquired from a steady part after the bound");
                if (phase_acquired)
                    $display("%0.2f ns: acquired %0.1f slots after the ten stopped", $realtime,
                             ($realtime - away_at) / SLOT);
            end
            wait_slots(20);
            check_figures;
            final_place(-1.0);

        // Spread completions and layer +failed_layer gone for good, or none
        // with -1. Layer 7 then relocks alone in +moved_cycle, two cycles
        // ahead of its place by default. Either way the majority of the
        // layers that deliver ends two cycles ahead of the stored distance.
        end else if (scenario == "minority_moved") begin
            set_layers(5, 6, 41);
            set_layers(7, 13, 43);
            arrival_cycle = 43;
            wait_acquired(40);
            hold_phase;
            wait_slots(5);
            if (failed_layer >= 0)
                completion[failed_layer] = -1;
            wait_slots(10);
            completion[7] = -1;
            wait_slots(5);
            completion[7] = moved_cycle;
            wait_slots(30);
            final_place(-1.0);

        // Spread completions and layer 13 gone for good, so the majority of
        // the 13 lies two cycles ahead of the stored distance. All but layers
        // 5 and 6 then move one cycle earlier, twice, ten slots apart, as
        // drift would. The majority stays where it was, and every place must
        // follow its layer.
        end else if (scenario == "most_drifted") begin
            set_layers(5, 6, 41);
            set_layers(7, 13, 43);
            arrival_cycle = 43;
            wait_acquired(40);
            hold_phase;
            wait_slots(5);
            completion[13] = -1;
            wait_slots(10);
            set_layers(0, 4, 39);
            set_layers(7, 12, 42);
            wait_slots(10);
            set_layers(0, 4, 38);
            set_layers(7, 12, 41);
            wait_slots(30);
            final_place(-1.0);

        // As false_near_failed, but +failures of the false layers, from 8
        // down, fail for good one slot apart in place of a true layer. The
        // false layers that relock are then at least half of their own
        // group, and with two failures or more no longer most of the whole
        // group.
        end else if (scenario == "false_near_dead") begin
            check("scenario arguments in range", failures >= 1 && failures <= 4,
                  $sformatf("+failures=%0d", failures));
            set_layers(0, 8, false_cycle);
            wait_acquired(40);
            hold_phase;
            wait_slots(10);
            for (i = 0; i < failures; i = i + 1) begin
                completion[8 - i] = -1;
                wait_slots(1);
            end
            wait_slots(10);
            set_layers(0, 8 - failures, -1);
            wait_slots(10);
            release_phase;
            set_layers(0, 8 - failures, 40);
            relock_at = $realtime;
            wait_placed(relock_at, PLACE_SLOTS);
            wait_slots(30);
            final_place(relock_at);

        // Every layer stops for +stop_slots and comes back alone, +gap slots
        // apart, in an order shuffled from +order_seed. The third to the
        // (+false_layers + 2)th come back +false_offset cycles from the
        // others, as falsely locked layers would, and ten slots after the
        // last return they stop for three slots and relock in cycle 40.
        end else if (scenario == "false_return") begin
            check("scenario arguments in range", false_layers >= 1 && false_layers <= 6
                  && false_offset != 0 && 40 + false_offset >= 0 && 40 + false_offset < FRAME,
                  $sformatf("+false_layers=%0d +false_offset=%0d", false_layers, false_offset));
            keep_home;
            shuffle_layers(0, LAYERS - 1);
            for (i = 2; i < 2 + false_layers; i = i + 1)
                home_cycle[return_order[i]] = 40 + false_offset;
            wait_acquired(40);
            hold_phase;
            wait_slots(10);
            set_layers(0, LAYERS - 1, -1);
            wait_slots(stop_slots);
            return_layers(LAYERS, gap);
            wait_slots(10);
            for (i = 2; i < 2 + false_layers; i = i + 1)
                completion[return_order[i]] = -1;
            wait_slots(3);
            for (i = 2; i < 2 + false_layers; i = i + 1)
                completion[return_order[i]] = 40;
            wait_slots(30);
            final_place(-1.0);

        // Layer 13 absent through the first acquisition. rx_sclk then drifts
        // by +drift_ns in eight steps, two slots apart, and with +rx_shift
        // moves by half a cycle as well. A bx_reset follows, and layer 13
        // delivers from its release on.
        end else if (scenario == "grown_reset") begin
            completion[13] = -1;
            wait_acquired(40);
            hold_phase;
            wait_slots(10);
            drift_steps;
            wait_slots(15);
            keep_figures;
            release_phase;
            pulse_bx_reset;
            completion[13] = 40;
            home_edge = edge_before;
            wait_acquired(40);
            wait_slots(20);
            check_figures;
            final_place(-1.0);

        // Layers 0 to 9 in +main_cycle and 10 to 13 +late cycles later.
        // Layers from 0 up fail for good, +failures at once and as many again
        // +fail_wait slots later, and the phase must hold throughout.
        end else if (scenario == "early_failed") begin
            check("scenario arguments in range", failures >= 1 && failures <= 4,
                  $sformatf("+failures=%0d", failures));
            set_layers(0, 9, main_cycle);
            set_layers(10, 13, main_cycle + late);
            arrival_cycle = main_cycle;
            wait_acquired(40);
            hold_phase;
            wait_slots(10);
            set_layers(0, failures - 1, -1);
            wait_slots(fail_wait);
            set_layers(failures, 2 * failures - 1, -1);
            wait_slots(fail_wait);
            final_place(-1.0);

        // Every layer but 0 and 13 fails for good, one every four slots.
        // Layer 13 then relocks +late cycles from its place for 40 slots and
        // comes back. One layer of the two left must not move the phase.
        end else if (scenario == "pair_moved") begin
            wait_acquired(40);
            hold_phase;
            wait_slots(10);
            for (i = 1; i <= 12; i = i + 1) begin
                completion[i] = -1;
                wait_slots(4);
            end
            wait_slots(10);
            completion[13] = -1;
            wait_slots(2);
            completion[13] = 40 + late;
            wait_slots(40);
            completion[13] = -1;
            wait_slots(2);
            completion[13] = 40;
            wait_slots(30);
            final_place(-1.0);

        // Layers 0 to 8 at a false offset through a calibration. False layers
        // 0 to 4 and true layers 9 and 10 fail for good at once, and
        // +fail_wait slots later the false layers left relock in cycle 40 one
        // at a time, each away for two slots. The groups stop shrinking when
        // the last one leaves, and the confirmed group follows them down
        // WHOLE_SLOTS later, so the acquisition is taken again within
        // LOWER_SLOTS and PLACE_SLOTS past that.
        end else if (scenario == "false_several") begin
            set_layers(0, 8, false_cycle);
            wait_acquired(40);
            wait_slots(10);
            set_layers(0, 4, -1);
            set_layers(9, 10, -1);
            wait_slots(fail_wait);
            for (i = 5; i <= 8; i = i + 1) begin
                completion[i] = -1;
                shrink_at = $realtime;
                wait_slots(2);
                completion[i] = 40;
                wait_slots(2);
            end
            wait_placed(shrink_at, WHOLE_SLOTS + LOWER_SLOTS + PLACE_SLOTS);
            wait_slots(30);
            final_place(shrink_at);

        // The last +first_layers layers lock first in +main_cycle. The others
        // lock +late cycles from them +join_slots after the start, between the
        // two measurements of the first acquisition, and the edge must be
        // placed from all fourteen.
        end else if (scenario == "late_join") begin
            check("scenario arguments in range", first_layers >= 1 && first_layers <= 6,
                  $sformatf("+first_layers=%0d", first_layers));
            set_layers(0, LAYERS - 1 - first_layers, -1);
            set_layers(LAYERS - first_layers, LAYERS - 1, main_cycle);
            arrival_cycle = main_cycle + late;
            wait_until(join_slots * SLOT);
            check("layers join during the first acquisition", units[0].timing.held_valid && !phase_acquired,
                  $sformatf("h stored %b, phase_acquired %b", units[0].timing.held_valid, phase_acquired));
            set_layers(0, LAYERS - 1 - first_layers, main_cycle + late);
            wait_acquired(60);
            wait_slots(30);
            final_place(-1.0);

        // Layers 0, 3, 6 and 9 complete +late cycles after +main_cycle and
        // the other ten in it. Only the four deliver through the first
        // acquisition with +first_layers=4, only the ten with 10. The others
        // come back as a bx reset begins, or a loss of the bunch clock with
        // +loss_ns, so the first whole group after it holds all 14. The
        // distance is kept only when the first layers complete within one
        // cycle of the ten, and is otherwise taken afresh from all 14.
        end else if (scenario == "partial_first") begin
            check("scenario arguments in range", (first_layers == 4 || first_layers == 10) && late >= 1 && late <= 3,
                  $sformatf("+first_layers=%0d +late=%0d", first_layers, late));
            for (i = 0; i < LAYERS; i = i + 1) begin
                first_four = i % 3 == 0 && i <= 9;
                home_cycle[i] = first_four ? main_cycle + late : main_cycle;
                completion[i] = first_four == (first_layers == 4) ? home_cycle[i] : -1;
            end
            arrival_cycle = first_layers == 4 ? main_cycle + late : main_cycle;
            wait_acquired(40);
            wait_slots(10);
            if (expect_kept)
                keep_figures;
            $display("%0.2f ns: %0d layers took h %0d, latency_bx %0d", $realtime, first_layers,
                     units[0].timing.held_distance, latency_bx);

            for (i = 0; i < LAYERS; i = i + 1)
                completion[i] = home_cycle[i];
            arrival_cycle = main_cycle;
            restart_bunch;
            if (expect_kept)
                home_edge = edge_before;
            if (arrival_moved)
                wait_acquired(40);
            else
                first_place(restart_at);
            wait_slots(30);
            if (expect_kept)
                check_figures;
            final_place(restart_at);

        // Layers 0 to 8 at +false_cycle through the first acquisition, away
        // for ten slots and back in cycle 40. +reset_slots after their
        // return, before the phase is taken again, a bx reset comes, or a
        // loss of the bunch clock with +loss_ns. The layers seen to have
        // moved are most of the group, so the first acquisition after it
        // must place the edge from the true frames.
        end else if (scenario == "false_reset") begin
            set_layers(0, 8, false_cycle);
            wait_acquired(40);
            wait_slots(20);
            set_layers(0, 8, -1);
            wait_slots(10);
            set_layers(0, 8, 40);
            relock_at = $realtime;
            wait_slots(reset_slots);
            check("restart before the phase is taken again", phase_acquired && rise_time < relock_at,
                  $sformatf("phase_acquired %b since %0.2f ns, layers back at %0.2f ns", phase_acquired,
                            rise_time, relock_at));
            restart_bunch;
            first_place(restart_at);
            wait_slots(30);
            final_place(restart_at);

        // All 14 layers in cycle 40. rx_sclk drifts by +drift_ns in eight
        // steps, two slots apart, and with +rx_shift moves half a cycle the
        // same way, as in grown_reset. A bx reset follows, or a loss of the
        // bunch clock with +loss_ns, and h, the register and the edge must
        // stay. With +relock_first layers 0 to 8 first take the phase at
        // +false_cycle and relock in cycle 40, so the drift starts from a
        // re-acquisition in which most layers were seen to move.
        //
        // stale_places relocks first, from false frames two cycles after the
        // true ones. With h 3 from them the true frames give h 5 on the same
        // event edge, so h is stored afresh without a shift, and the layers
        // still read as moved against their places on the false frames. Only
        // the clear at the next request sets the places again. Without it
        // most layers would still count as moved after the bx reset, and the
        // first group would take h afresh from the drifted arrival, one
        // crossing from the kept edge.
        end else if (scenario == "drift_reset" || scenario == "stale_places") begin
            relock_first = $test$plusargs("relock_first") || scenario == "stale_places";
            if (scenario == "stale_places") begin
                declare("h stored without a shift while most layers read as moved");
                declare("drifted edge beyond the reach of a fresh h");
            end
            if (relock_first)
                set_layers(0, 8, false_cycle);
            wait_acquired(40);
            if (relock_first) begin
                wait_slots(20);
                set_layers(0, 8, -1);
                wait_slots(10);
                set_layers(0, 8, 40);
                relock_at = $realtime;
                wait_placed(relock_at, PLACE_SLOTS);
            end
            if (scenario == "stale_places") begin
                check("h stored without a shift while most layers read as moved",
                      store_at > relock_at && shift_at < relock_at && 2 * moved_at_store > LAYERS,
                      $sformatf("h stored at %0.2f ns with %0d layers moved, last shift at %0.2f ns, relock at %0.2f ns",
                                store_at, moved_at_store, shift_at, relock_at));
                $display("%0.2f ns: h %0d stored with %0d layers moved", store_at,
                         units[0].timing.held_distance, moved_at_store);
            end
            hold_phase;
            wait_slots(10);
            drift_steps;
            wait_slots(15);
            keep_figures;
            keep_arrival_edge;
            // A first acquisition puts the edge at most 5.75 cycles after the
            // arrival, so from here a fresh h would move it.
            if (scenario == "stale_places")
                check("drifted edge beyond the reach of a fresh h", arrival_edge_before / RX > GUARD_RX + 2.75 + 0.01,
                      $sformatf("edge %0.3f rx cycles after the arrival", arrival_edge_before / RX));
            release_phase;
            restart_bunch;
            home_edge = edge_before;
            wait_acquired(40);
            wait_slots(20);
            check_figures;
            check_arrival_edge;
            final_place(-1.0);

        // Layers 9 to 13 complete in +main_cycle and take the phase alone.
        // Layers 0 to 8 join +late cycles later in the event that the next
        // measurement takes while the phase is acquired, or with +join_first
        // in that of the first measurement. A bx reset, or a loss of the
        // bunch clock with +loss_ns, follows +restart_ns after the bx_clk
        // domain sees that measurement acknowledged, or none when it is
        // negative. The edge must end where a first acquisition from all 14
        // places it.
        end else if (scenario == "join_reset") begin
            check("scenario arguments in range", late >= 2 && main_cycle + late < FRAME,
                  $sformatf("+late=%0d +main_cycle=%0d", late, main_cycle));
            declare("layers join in the measured event");
            set_layers(0, 8, -1);
            set_layers(9, 13, main_cycle);
            arrival_cycle = main_cycle + late;
            if (!join_first) begin
                wait_acquired(40);
                wait_slots(5);
            end

            // joined from the marker that the measurement waits for
            @(posedge units[0].timing.request_rx[1]);
            @(posedge units[0].timing.marker_rx);
            set_layers(0, 8, main_cycle + late);
            join_at = $realtime;
            $display("%0.2f ns: layers 0 to 8 join in cycle %0d", join_at, main_cycle + late);
            @(posedge units[0].timing.ack_bx[1]);
            check("layers join in the measured event",
                  units[0].timing.measure_group == 5 && units[0].timing.measure_after == LAYERS
                  && (join_first ? !units[0].timing.held_valid : phase_acquired),
                  $sformatf("group before %0d, own group %0d, h stored %b, phase_acquired %b",
                            units[0].timing.measure_group, units[0].timing.measure_after,
                            units[0].timing.held_valid, phase_acquired));

            restart_at = -1.0;
            if (restart_ns >= 0.0) begin
                #(restart_ns);
                restart_bunch;
            end
            wait_acquired(40);
            wait_slots(30);
            final_place(restart_at);

        // All 14 layers in cycle 40, and rx_sclk drifted and moved as in
        // drift_reset. rx_sclk then stops for +rx_stop_ns from 50 ns after a
        // marker, and a bx reset, or a loss of the bunch clock with +loss_ns,
        // comes 50 ns into the stop. With +loss_reset bx_reset is held through
        // the loss, and with +rx_reset_ns an rx_reset follows that long after
        // the restart begins. The layers fail from the stop for +absent_slots,
        // as the receivers do until they have relocked, and come back in
        // cycle 40. h, the register and the edge must stay.
        end else if (scenario == "stop_reset") begin
            check("scenario arguments in range", rx_stop_ns > 50.0, $sformatf("+rx_stop_ns=%0.1f", rx_stop_ns));
            wait_acquired(40);
            hold_phase;
            wait_slots(10);
            drift_steps;
            wait_slots(15);
            keep_figures;
            keep_arrival_edge;
            release_phase;

            @(posedge units[0].timing.marker_rx);
            #(50.0);
            stop_at = $realtime;
            rx_stop_start = stop_at;
            rx_stop_end = stop_at + rx_stop_ns;
            set_layers(0, LAYERS - 1, -1);
            $display("%0.2f ns: rx_sclk stopped until %0.2f ns", stop_at, rx_stop_end);
            fork
                begin
                    #(50.0);
                    restart_bunch;
                end
                if (rx_reset_ns >= 0.0) begin
                    #(50.0 + rx_reset_ns);
                    pulse_rx_reset;
                end
            join
            home_edge = edge_before;

            wait_until(stop_at + absent_slots * SLOT);
            set_layers(0, LAYERS - 1, 40);
            $display("%0.2f ns: every layer back in cycle 40", $realtime);
            wait_acquired(40);
            wait_slots(20);
            check_figures;
            check_arrival_edge;
            final_place(-1.0);

        end else
            check("known scenario", 0, scenario);

        for (i = 0; i < STARTS; i = i + 1)
            check("acquired link strobes in both PLL B cases",
                  acquired_strobes[2 * i] >= 3 && acquired_strobes[2 * i + 1] >= 3,
                  $sformatf("LINK_START %0d: %0d in case 0, %0d in case 1", LINK_STARTS[6*i +: 6],
                            acquired_strobes[2 * i], acquired_strobes[2 * i + 1]));
        report;
    end

    initial begin
        #(450000.0);
        check("scenario finished in time", 0, "");
        report;
    end

endmodule
