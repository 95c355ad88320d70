// Smoke testbench of the layer clusterer against a plain sequential reference
`timescale 1ns/1ps
module cluster_smoke_tb;
    localparam LATENCY = 47;
    localparam EVENTS  = 600;
    localparam SOURCE  = EVENTS;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg          rst = 1'b1;
    reg          cell_valid = 1'b0, cell_first = 1'b0;
    reg  [4:0]   cell_slot = 5'd0;
    reg          layer_verdict = 1'b0;
    reg  [2:0]   layer_flags = 3'd0;
    reg  [8:0]   cell_address = 9'd0;
    reg  [7:0]   cell_energy = 8'd0;
    wire         cluster_done;
    wire         cluster_reject;
    wire [5:0]   cluster_count;
    wire [12:0]  layer_sum;
    reg  [4:0]   rank_address = 5'd0;
    wire [12:0]  rank_energy;
    wire [137:0] rank_record;
    reg          table_write_enable = 1'b0;
    reg  [10:0]  table_write_address = 11'd0;
    reg  [31:0]  table_write_data = 32'd0;
    reg          table_read_enable = 1'b0;
    reg  [10:0]  table_read_address = 11'd0;
    wire [31:0]  table_read_data;
    reg          check_start = 1'b0;
    wire         check_done, check_error;

    cluster_layer #(.LAYER(4'd5)) dut (
        .clk(clk), .rst(rst),
        .cell_valid(cell_valid), .cell_first(cell_first), .cell_slot(cell_slot),
        .cell_address(cell_address), .cell_energy(cell_energy),
        .layer_verdict(layer_verdict), .layer_flags(layer_flags),
        .cluster_done(cluster_done), .cluster_reject(cluster_reject), .cluster_count(cluster_count),
        .layer_sum(layer_sum),
        .rank_address(rank_address), .rank_energy(rank_energy), .rank_record(rank_record),
        .table_write_enable(table_write_enable), .table_write_address(table_write_address),
        .table_write_data(table_write_data),
        .table_read_enable(table_read_enable), .table_read_address(table_read_address),
        .table_read_data(table_read_data),
        .check_start(check_start), .check_done(check_done), .check_error(check_error)
    );

    // geometry: neighbor fields (present, address), u, v
    reg [9:0] neighbor [0:511][0:5];
    reg [9:0] coord_u [0:511];
    reg [9:0] coord_v [0:511];

    function [9:0] hex_cell(input integer row, input integer column);
        hex_cell = (row < 0 || row > 15 || column < 0 || column > 31) ? 10'd0 :
                   {1'b1, row[3:0], column[4:0]};
    endfunction

    task build_grid;
        integer a, r, c, odd, up;
        begin
            for (a = 0; a < 512; a = a + 1) begin
                r = a / 32; c = a % 32; odd = r % 2; up = (r + 1) % 2 == 1 ? 0 : 0;
                neighbor[a][0] = hex_cell(r, c + 1);
                neighbor[a][1] = hex_cell(r + 1, c + odd);
                neighbor[a][2] = hex_cell(r + 1, c - 1 + odd);
                neighbor[a][3] = hex_cell(r, c - 1);
                neighbor[a][4] = hex_cell(r - 1, c - ((r - 1) % 2 == 1 || (r - 1) % 2 == -1 ? 1 : 0));
                neighbor[a][5] = hex_cell(r - 1, c + 1 - ((r - 1) % 2 == 1 || (r - 1) % 2 == -1 ? 1 : 0));
                coord_u[a] = 64 * r + 32;
                coord_v[a] = 32 * c + 16 * odd + 8;
            end
        end
    endtask

    task write_word(input [8:0] entry, input [1:0] word, input [31:0] data);
        begin
            @(negedge clk);
            table_write_enable  = 1'b1;
            table_write_address = {entry, word};
            table_write_data    = data;
            @(negedge clk);
            table_write_enable  = 1'b0;
        end
    endtask

    task write_entry(input integer a);
        begin
            write_word(a, 2'd0, {2'd0, neighbor[a][2], neighbor[a][1], neighbor[a][0]});
            write_word(a, 2'd1, {2'd0, neighbor[a][5], neighbor[a][4], neighbor[a][3]});
            write_word(a, 2'd2, {12'd0, coord_u[a], coord_v[a]});
        end
    endtask

    integer errors = 0;

    // Bus reads go out in runs with random gaps, and each word must be on
    // table_read_data exactly three cycles after its request.
    function [31:0] table_word(input [8:0] entry, input [1:0] word);
        case (word)
            2'd0:    table_word = {2'd0, neighbor[entry][2], neighbor[entry][1], neighbor[entry][0]};
            2'd1:    table_word = {2'd0, neighbor[entry][5], neighbor[entry][4], neighbor[entry][3]};
            2'd2:    table_word = {12'd0, coord_u[entry], coord_v[entry]};
            default: table_word = 32'd0;
        endcase
    endfunction

    task read_back(input integer first, input integer last, input [8*24-1:0] name);
        integer k, issued, total, failures, tail;
        reg [11:0] request [0:3];
        reg [10:0] address;
        begin
            total    = 4 * (last - first + 1);
            issued   = 0;
            failures = 0;
            tail     = 0;
            for (k = 0; k < 4; k = k + 1) request[k] = 12'd0;
            k = 0;
            while (tail < 3) begin
                @(negedge clk);
                address = request[(k + 1) % 4][10:0];
                if (request[(k + 1) % 4][11] && table_read_data !== table_word(address[10:2], address[1:0])) begin
                    failures = failures + 1;
                    if (failures <= 4)
                        $display("FAIL read-back %0s: cell %0d word %0d read %h, expected %h", name,
                                 address[10:2], address[1:0], table_read_data, table_word(address[10:2], address[1:0]));
                end
                table_read_enable  = issued < total && {$random} % 4 != 0;
                table_read_address = {first[8:0] + issued[10:2], issued[1:0]};
                request[k % 4]     = {table_read_enable, table_read_address};
                if (table_read_enable) issued = issued + 1;
                if (issued == total && !table_read_enable) tail = tail + 1;
                k = k + 1;
            end
            table_read_enable = 1'b0;
            errors = errors + failures;
            $display("table read-back %0s: %0d words, %0d wrong", name, total, failures);
        end
    endtask

    task run_check(input expect_error, input [8*24-1:0] name);
        begin
            @(negedge clk); check_start = 1'b1;
            @(negedge clk); check_start = 1'b0;
            while (!check_done) @(negedge clk);
            if (check_error !== expect_error) begin
                errors = errors + 1;
                $display("FAIL table check %0s: error %b, expected %b", name, check_error, expect_error);
            end else
                $display("table check %0s: error %b as expected", name, check_error);
        end
    endtask

    //------------------------------------------------------------------
    // reference model
    //------------------------------------------------------------------
    reg [8:0]   slot_address [0:EVENTS+16][0:31];
    reg [7:0]   slot_energy  [0:EVENTS+16][0:31];
    reg [2:0]   event_flags  [0:EVENTS+16];
    reg         forced_empty [0:EVENTS-1];
    reg         lost         [0:EVENTS-1];
    integer     verdict_cycle [0:EVENTS-1];
    reg [5:0]   expect_count [0:EVENTS-1];
    reg [12:0]  expect_sum   [0:EVENTS-1];
    reg         expect_reject [0:EVENTS-1];
    reg [137:0] expect_list  [0:EVENTS-1][0:31];

    // slot 0, then k and 16+k for k = 1 to 15, and slot 16 last
    function integer decoding_slot(input integer p);
        decoding_slot = p == 0 ? 0 : p == 31 ? 16 : p % 2 == 1 ? (p + 1) / 2 : 16 + p / 2;
    endfunction

    // Taken in decoding order, every non-empty slot must have a lower key
    // {E, address} than the non-empty slot before it, and no address may
    // come twice.
    function breaks_rule(input integer ev);
        integer p, s;
        reg [16:0] key, previous;
        reg [511:0] seen;
        reg any;
        begin
            breaks_rule = 1'b0;
            seen = 512'd0;
            any = 1'b0;
            previous = 17'd0;
            for (p = 0; p < 32; p = p + 1) begin
                s = decoding_slot(p);
                key = {slot_energy[ev][s], slot_address[ev][s]};
                if (key[16:9] != 8'd0) begin
                    if ((any && key >= previous) || seen[key[8:0]]) breaks_rule = 1'b1;
                    seen[key[8:0]] = 1'b1;
                    previous = key;
                    any = 1'b1;
                end
            end
        end
    endfunction

    task reference(input integer ev);
        reg [7:0]  energy_at [0:511];
        reg [5:0]  cluster_at [0:511];
        reg        done_at [0:511];
        reg [8:0]  kept [0:31];
        reg [8:0]  seed [0:31];
        reg [12:0] e_sum [0:31];
        reg [22:0] su [0:31], sv [0:31];
        reg [32:0] suu [0:31], svv [0:31];
        integer n, s, a, i, t, c, d, best, b, clusters, en, ec, key_i, key_t, sum, order [0:31];
        reg [8:0] tmp;
        begin
            for (a = 0; a < 512; a = a + 1) begin
                energy_at[a] = 0; done_at[a] = 0; cluster_at[a] = 0;
            end
            n = 0; sum = 0;
            expect_reject[ev] = event_flags[ev] == 3'd0 && !forced_empty[ev] && breaks_rule(ev);
            for (s = 0; s < 32 && event_flags[ev] == 3'd0 && !forced_empty[ev] && !expect_reject[ev]; s = s + 1) begin
                a = slot_address[ev][s];
                if (slot_energy[ev][s] != 0 && energy_at[a] == 0) begin
                    energy_at[a] = slot_energy[ev][s];
                    kept[n] = a; n = n + 1;
                    sum = sum + slot_energy[ev][s];
                end
            end
            // descending energy, ties by descending address
            for (i = 0; i < n; i = i + 1)
                for (t = i + 1; t < n; t = t + 1)
                    if ({energy_at[kept[t]], kept[t]} > {energy_at[kept[i]], kept[i]}) begin
                        tmp = kept[i]; kept[i] = kept[t]; kept[t] = tmp;
                    end
            clusters = 0;
            for (i = 0; i < n; i = i + 1) begin
                c = kept[i]; ec = energy_at[c]; best = -1;
                for (d = 0; d < 6; d = d + 1)
                    if (neighbor[c][d][9]) begin
                        en = energy_at[neighbor[c][d][8:0]];
                        if (en != 0 && (en > ec || (en == ec && d < 3)))
                            if (best < 0 || en > energy_at[neighbor[c][best][8:0]]) best = d;
                    end
                if (best < 0 || !done_at[neighbor[c][best][8:0]]) begin
                    b = clusters; clusters = clusters + 1;
                    seed[b] = c; e_sum[b] = 0; su[b] = 0; sv[b] = 0; suu[b] = 0; svv[b] = 0;
                end else
                    b = cluster_at[neighbor[c][best][8:0]];
                cluster_at[c] = b; done_at[c] = 1;
                e_sum[b] = e_sum[b] + ec;
                su[b]  = su[b]  + ec * coord_u[c];
                sv[b]  = sv[b]  + ec * coord_v[c];
                suu[b] = suu[b] + ec * coord_u[c] * coord_u[c];
                svv[b] = svv[b] + ec * coord_v[c] * coord_v[c];
            end
            // rank by E, ties by seed address, both descending
            for (i = 0; i < clusters; i = i + 1) order[i] = i;
            for (i = 0; i < clusters; i = i + 1)
                for (t = i + 1; t < clusters; t = t + 1)
                    if ({e_sum[order[t]], seed[order[t]]} > {e_sum[order[i]], seed[order[i]]}) begin
                        b = order[i]; order[i] = order[t]; order[t] = b;
                    end
            expect_count[ev] = clusters;
            expect_sum[ev]   = sum;
            for (i = 0; i < 32; i = i + 1)
                if (i < clusters) begin
                    b = order[i];
                    expect_list[ev][i] = {4'd5, e_sum[b], su[b], sv[b], suu[b], svv[b], seed[b]};
                end else
                    expect_list[ev][i] = 138'd0;
        end
    endtask

    //------------------------------------------------------------------
    // stimulus
    //------------------------------------------------------------------
    // Stream of one event, in the receivers' decoding order. The slot lasts
    // period cycles and the verdict takes its last cycle, right after the
    // last cell. Schedule: 0 the receivers' burst of 32 cycles before the
    // verdict, 1 a burst at the start and the last cell alone, 2 random
    // gaps, 3 two cells every 3.5 cycles.
    integer cycle = 0, event_count = 0;
    integer schedule = 0, period = 60;

    always @(posedge clk)
        cycle <= cycle + 1;

    // reset in cycle reset_at of the slot for three cycles, cutting this
    // event's stream when cut_stream is set
    integer reset_at = -1, reset_left = 0, clear_until = 0;
    reg     cut_stream = 1'b0;

    task send_event;
        integer s, ev, c, n, t, pick, start;
        integer cell_cycle [0:31];
        integer slot_at [0:31];
        reg [127:0] busy;
        begin
            ev = event_count;
            if ($test$plusargs("trace"))
                $display("event %0d schedule %0d period %0d flags %0d", ev, schedule, period, event_flags[ev]);
            for (n = 0; n < 32; n = n + 1) slot_at[n] = decoding_slot(n);
            // cycles, increasing, the last one at period - 2 and none more than
            // 60 cycles before the verdict
            start = period - 60;
            case (schedule)
                0: for (n = 0; n < 32; n = n + 1) cell_cycle[n] = period - 33 + n;
                1: for (n = 0; n < 32; n = n + 1) cell_cycle[n] = n < 31 ? start + n : period - 2;
                3: for (n = 0; n < 32; n = n + 1) cell_cycle[n] = period - 2 - (31 - n) / 2 * 7 / 2 - (n % 2 == 0);
                default: begin
                    busy = 128'd0;
                    busy[period - 2] = 1'b1;
                    for (n = 1; n < 32; n = n + 1) begin
                        c = start + {$random} % 58;
                        while (busy[c]) c = c == period - 3 ? start : c + 1;
                        busy[c] = 1'b1;
                    end
                    n = 0;
                    for (c = 0; c < period - 1; c = c + 1)
                        if (busy[c]) begin cell_cycle[n] = c; n = n + 1; end
                end
            endcase
            lost[ev] = cut_stream;
            n = 0;
            for (c = 0; c < period; c = c + 1) begin
                @(negedge clk);
                cell_valid = 1'b0; cell_first = 1'b0; layer_verdict = 1'b0;
                cell_slot = $random; cell_address = $random; cell_energy = $random; layer_flags = $random;
                if (reset_left > 0) begin
                    reset_left = reset_left - 1;
                    if (reset_left == 0) begin
                        rst = 1'b0;
                        clear_until = cycle + 512;
                    end
                end
                if (c == reset_at) begin
                    rst = 1'b1;
                    reset_left = 3;
                end
                // An event whose first cell comes while the map is cleared
                // after a reset is published empty. The sequence keeps first
                // cells well away from the end of the clear.
                if (n == 0 && cell_cycle[0] == c && !(cut_stream && c >= reset_at)) begin
                    forced_empty[ev] = cycle < clear_until;
                    if (cycle >= clear_until - 16 && cycle < clear_until + 16) begin
                        errors = errors + 1;
                        $display("FAIL event %0d: first cell too close to the end of the map clear", ev);
                    end
                    reference(ev);
                end
                if (cut_stream && c >= reset_at) begin
                    if (n < 32 && cell_cycle[n] == c) n = n + 1;
                end else if (n < 32 && cell_cycle[n] == c) begin
                    cell_valid   = 1'b1;
                    cell_first   = n == 0;
                    cell_slot    = slot_at[n];
                    cell_address = slot_address[ev][slot_at[n]];
                    cell_energy  = slot_energy[ev][slot_at[n]];
                    n = n + 1;
                end else if (c == period - 1) begin
                    layer_verdict = 1'b1;
                    layer_flags   = event_flags[ev];
                    verdict_cycle[ev] = cycle;
                end
            end
            reset_at = -1;
            cut_stream = 1'b0;
            event_count = event_count + 1;
        end
    endtask

    task stop_stream;
        begin
            @(negedge clk);
            cell_valid = 1'b0; cell_first = 1'b0; layer_verdict = 1'b0;
        end
    endtask

    task clear_event(input integer ev);
        integer s;
        begin
            event_flags[ev] = 3'd0;
            for (s = 0; s < 32; s = s + 1) begin
                slot_address[ev][s] = $random;
                slot_energy[ev][s]  = 8'd0;
            end
        end
    endtask

    task put(input integer ev, input integer s, input integer a, input integer e);
        begin
            slot_address[ev][s] = a;
            slot_energy[ev][s]  = e;
        end
    endtask

    // The stale entry case below keeps its address out of the events
    // between.
    integer   stale_event = -1000;
    reg [5:0] stale_number;
    reg [8:0] stale_address;

    // random cells around a few centres, sometimes duplicated
    task random_event(input integer ev);
        integer s, centre, a, r, c, kind;
        begin
            clear_event(ev);
            kind = {$random} % 5;
            if ({$random} % 8 == 0) event_flags[ev] = 1 + {$random} % 7;
            centre = {$random} % 512;
            for (s = 0; s < 32; s = s + 1) begin
                if ({$random} % 6 == 0) centre = {$random} % 512;
                r = centre / 32 + ({$random} % 5) - 2;
                c = centre % 32 + ({$random} % 5) - 2;
                a = ((r & 15) * 32) + (c & 31);
                if (kind == 0)
                    put(ev, s, a, {$random} % 256);
                else if (kind == 1)
                    put(ev, s, a, {$random} % 4 + 1);
                else if (kind == 2)
                    put(ev, s, {$random} % 512, ({$random} % 3 == 0) ? 0 : {$random} % 256);
                else if (kind == 3)
                    put(ev, s, a, ({$random} % 5 == 0) ? 0 : 10 + {$random} % 8);
                else
                    put(ev, s, 64 + {$random} % 12, ({$random} % 4 == 0) ? 0 : 1 + {$random} % 255);
            end
            if (ev > stale_event && ev <= stale_event + 64)
                for (s = 0; s < 32; s = s + 1)
                    if (slot_address[ev][s] == stale_address) slot_address[ev][s] = stale_address ^ 9'h100;
            sort_event(ev);
        end
    endtask

    // Puts the cells of an event into decoding order by falling key, in the
    // slots that held cells. A cell whose address came earlier in decoding
    // order is emptied and keeps its address, which the rule must ignore.
    task sort_event(input integer ev);
        integer p, s, n, i, t;
        integer position [0:31];
        reg [16:0] sorted_key [0:31];
        reg [16:0] held;
        reg [511:0] seen;
        begin
            n = 0;
            seen = 512'd0;
            for (p = 0; p < 32; p = p + 1) begin
                s = decoding_slot(p);
                if (slot_energy[ev][s] != 8'd0) begin
                    if (seen[slot_address[ev][s]])
                        slot_energy[ev][s] = 8'd0;
                    else begin
                        seen[slot_address[ev][s]] = 1'b1;
                        position[n] = s;
                        sorted_key[n] = {slot_energy[ev][s], slot_address[ev][s]};
                        n = n + 1;
                    end
                end
            end
            for (i = 0; i < n; i = i + 1)
                for (t = i + 1; t < n; t = t + 1)
                    if (sorted_key[t] > sorted_key[i]) begin
                        held = sorted_key[i]; sorted_key[i] = sorted_key[t]; sorted_key[t] = held;
                    end
            for (i = 0; i < n; i = i + 1) begin
                slot_energy[ev][position[i]]  = sorted_key[i][16:9];
                slot_address[ev][position[i]] = sorted_key[i][8:0];
            end
        end
    endtask

    // Breaks the rule of a sorted event: 0 swaps two neighboring cells, 1
    // gives a cell the address of an earlier one, 2 copies a cell into an
    // empty slot after it, 3 puts a cell of 255 into an empty slot after the
    // first cell. The reference decides whether the result breaks the rule.
    task break_event(input integer ev, input integer kind);
        integer p, s, n, i, j, gap, previous_slot;
        integer position [0:31];
        reg [8:0]  address;
        reg [7:0]  energy;
        begin
            n = 0;
            gap = -1;
            previous_slot = -1;
            for (p = 0; p < 32; p = p + 1) begin
                s = decoding_slot(p);
                if (slot_energy[ev][s] != 8'd0) begin
                    position[n] = s;
                    n = n + 1;
                end else if (n > 0 && gap < 0) begin
                    gap = s;
                    previous_slot = position[n - 1];
                end
            end
            if (gap < 0 && kind >= 2) kind = 0;
            if (n < 2 && kind < 2) kind = 3;
            if (kind == 0) begin
                i = {$random} % (n - 1);
                address = slot_address[ev][position[i]];
                energy  = slot_energy[ev][position[i]];
                slot_address[ev][position[i]] = slot_address[ev][position[i + 1]];
                slot_energy[ev][position[i]]  = slot_energy[ev][position[i + 1]];
                slot_address[ev][position[i + 1]] = address;
                slot_energy[ev][position[i + 1]]  = energy;
            end else if (kind == 1) begin
                i = 1 + {$random} % (n - 1);
                j = {$random} % i;
                slot_address[ev][position[i]] = slot_address[ev][position[j]];
            end else if (kind == 2 && gap >= 0) begin
                slot_address[ev][gap] = slot_address[ev][previous_slot];
                slot_energy[ev][gap]  = slot_energy[ev][previous_slot];
            end else if (gap >= 0) begin
                slot_address[ev][gap] = {$random} % 512;
                slot_energy[ev][gap]  = 8'd255;
            end
        end
    endtask

    //------------------------------------------------------------------
    // checker
    //------------------------------------------------------------------
    integer done_count = 0, next_event = 0, lost_count = 0;
    integer rejects_expected = 0, rejects_seen = 0, flagged_breakers = 0;
    reg     plant_reject = 1'b0;
    integer reading = -1, read_event, r;

    // The list is read from the cycle after cluster_done until the next
    // cluster_done, ranks 0 to 31 first and then random ranks. In the cycle
    // of a cluster_done the old list must still answer, and after a reset
    // an empty one. The record of the address given in that cycle is not
    // checked, because the list changes under it.
    reg [4:0] last_address;
    reg       last_valid = 1'b0, list_live = 1'b0;
    integer   last_event;

    always @(negedge clk) begin
        if (rst)
            reading = -1;
        else if (reading >= 0) begin
            rank_address = reading < 32 ? reading : $random;
            reading = reading + 1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            list_live  = 1'b0;
            last_valid = 1'b0;
        end
        if (last_valid && last_address < expect_count[last_event] &&
            rank_record !== expect_list[last_event][last_address]) begin
            errors = errors + 1;
            $display("FAIL event %0d rank %0d: record %h, expected %h", last_event, last_address,
                     rank_record, expect_list[last_event][last_address]);
        end
        if (last_valid && last_address >= expect_count[last_event] && rank_record !== 138'd0) begin
            errors = errors + 1;
            $display("FAIL event %0d rank %0d: record past the count %h", last_event, last_address, rank_record);
        end
        last_valid = 1'b0;
        if (reading > 0 || cluster_done) begin
            if (list_live ? rank_energy !== expect_list[read_event][rank_address][133:121] : rank_energy !== 13'd0) begin
                errors = errors + 1;
                $display("FAIL event %0d rank %0d%0s: energy %0d, expected %0d", read_event, rank_address,
                         cluster_done ? " in the next cluster_done cycle" : "", rank_energy,
                         list_live ? expect_list[read_event][rank_address][133:121] : 13'd0);
            end
            last_valid   = list_live && !cluster_done;
            last_address = rank_address;
            last_event   = read_event;
        end

        if (cluster_done) begin
            while (next_event < event_count && lost[next_event]) next_event = next_event + 1;
            read_event = next_event;
            next_event = next_event + 1;
            if (cycle - verdict_cycle[read_event] != LATENCY) begin
                errors = errors + 1;
                $display("FAIL event %0d: cluster_done %0d cycles after layer_verdict", read_event,
                         cycle - verdict_cycle[read_event]);
            end
            if (cluster_reject !== (expect_reject[read_event] ^ plant_reject)) begin
                errors = errors + 1;
                $display("FAIL event %0d: cluster_reject %b, expected %b", read_event, cluster_reject,
                         expect_reject[read_event]);
            end
            rejects_expected = rejects_expected + expect_reject[read_event];
            rejects_seen     = rejects_seen + (cluster_reject === 1'b1);
            if (event_flags[read_event] != 3'd0 && breaks_rule(read_event))
                flagged_breakers = flagged_breakers + 1;
            if (cluster_count !== expect_count[read_event] || layer_sum !== expect_sum[read_event]) begin
                errors = errors + 1;
                $display("FAIL event %0d: count %0d sum %0d, expected %0d %0d", read_event,
                         cluster_count, layer_sum, expect_count[read_event], expect_sum[read_event]);
            end
            done_count = done_count + 1;
            reading = 0;
            list_live = 1'b1;
        end
    end

    // one directed event in all four schedules
    integer directed_schedule;

    task send_all_schedules(input integer source);
        integer s;
        begin
            for (directed_schedule = 0; directed_schedule < 4; directed_schedule = directed_schedule + 1) begin
                event_flags[event_count] = event_flags[source];
                for (s = 0; s < 32; s = s + 1) begin
                    slot_address[event_count][s] = slot_address[source][s];
                    slot_energy[event_count][s]  = slot_energy[source][s];
                end
                schedule = directed_schedule;
                period   = 60;
                send_event;
            end
            stop_stream;
        end
    endtask

    task put_at(input integer ev, input integer p, input integer a, input integer e);
        put(ev, decoding_slot(p), a, e);
    endtask

    //------------------------------------------------------------------
    // sequence
    //------------------------------------------------------------------
    integer i, a;

    initial begin
        plant_reject = $test$plusargs("plant_reject");
        build_grid;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        for (a = 0; a < 512; a = a + 1) write_entry(a);
        read_back(0, 511, "grid");
        run_check(1'b0, "grid");

        // Directed events are each sent in every schedule. Those that keep
        // the rule are put in decoding order by sort_event.
        // two equal neighbors: only the higher address is a seed
        clear_event(SOURCE + 0); put(SOURCE + 0, 0, 100, 50); put(SOURCE + 0, 1, 101, 50); sort_event(SOURCE + 0);
        // plateau chain along a row, all equal
        clear_event(SOURCE + 1); for (i = 0; i < 8; i = i + 1) put(SOURCE + 1, 7 - i, 200 + i, 30);
        sort_event(SOURCE + 1);
        // cell not adjacent to its seed: a falling ridge, empty slots between in decoding order
        clear_event(SOURCE + 2); for (i = 0; i < 5; i = i + 1) put(SOURCE + 2, i, 300 + i, 100 - 10 * i);
        put(SOURCE + 2, 5, 320, 5); put(SOURCE + 2, 6, 322, 5); sort_event(SOURCE + 2);
        // rule broken: a rising pair among empty slots
        clear_event(SOURCE + 3); put_at(SOURCE + 3, 0, 40, 9); put_at(SOURCE + 3, 2, 41, 200); put_at(SOURCE + 3, 5, 42, 3);
        // 32 cells, every slot used, a dense patch
        clear_event(SOURCE + 4); for (i = 0; i < 32; i = i + 1) put(SOURCE + 4, i, 64 * 2 + (i / 8) * 32 + (i % 8), 1 + (i * 37) % 200);
        sort_event(SOURCE + 4);
        // 32 isolated seeds
        clear_event(SOURCE + 5); for (i = 0; i < 32; i = i + 1) put(SOURCE + 5, i, (i / 8) * 64 + (i % 8) * 4, 255 - i);
        sort_event(SOURCE + 5);
        // empty event
        clear_event(SOURCE + 6);
        // flagged verdicts empty a full layer, the second in slot order and
        // so out of decoding order, which a flagged verdict must not report
        clear_event(SOURCE + 7); for (i = 0; i < 32; i = i + 1) put(SOURCE + 7, i, 64 * 2 + (i / 8) * 32 + (i % 8), 1 + (i * 37) % 200);
        sort_event(SOURCE + 7);
        event_flags[SOURCE + 7] = 3'b001;
        clear_event(SOURCE + 8); for (i = 0; i < 32; i = i + 1) put(SOURCE + 8, i, (i / 8) * 64 + (i % 8) * 4, 255 - i);
        event_flags[SOURCE + 8] = 3'b110;
        // rule broken: an address again with a lower energy, the keys falling
        clear_event(SOURCE + 13); put_at(SOURCE + 13, 0, 300, 90); put_at(SOURCE + 13, 1, 301, 60); put_at(SOURCE + 13, 2, 300, 30);
        // rule broken: the same key twice with empty slots between
        clear_event(SOURCE + 14); put_at(SOURCE + 14, 3, 77, 33); put_at(SOURCE + 14, 20, 77, 33);
        // rule broken by the last slot (16) of a full sorted layer
        clear_event(SOURCE + 15); for (i = 0; i < 31; i = i + 1) put_at(SOURCE + 15, i, (i / 8) * 64 + (i % 8) * 4, 250 - 2 * i);
        put_at(SOURCE + 15, 31, 7 * 64 + 30, 191);
        for (i = 0; i < 9; i = i + 1) send_all_schedules(SOURCE + i);
        // 31 isolated seeds, so one cluster never opens
        clear_event(SOURCE + 16); for (i = 0; i < 31; i = i + 1) put(SOURCE + 16, i, (i / 8) * 64 + (i % 8) * 4, 250 - i);
        sort_event(SOURCE + 16);
        for (i = 13; i < 17; i = i + 1) send_all_schedules(SOURCE + i);
        repeat (4 * 60) @(negedge clk);

        // inconsistent table: 400 and 401 list each other as direction 1
        neighbor[400][1] = {1'b1, 9'd401}; neighbor[401][1] = {1'b1, 9'd400};
        // 410 lists the higher 411 as direction 3 and nothing as direction 0,
        // so only the tie rule of direction 3 decides whether 410 is a seed
        neighbor[410][0] = 10'd0; neighbor[410][3] = {1'b1, 9'd411};
        write_entry(400); write_entry(401); write_entry(410);
        read_back(399, 411, "inconsistent");
        run_check(1'b1, "inconsistent");
        clear_event(SOURCE + 9); put(SOURCE + 9, 0, 400, 60); put(SOURCE + 9, 1, 401, 60); put(SOURCE + 9, 2, 402, 20); put(SOURCE + 9, 3, 369, 10);
        clear_event(SOURCE + 10); put(SOURCE + 10, 0, 401, 60); put(SOURCE + 10, 1, 400, 60);
        clear_event(SOURCE + 11); put(SOURCE + 11, 0, 410, 40); put(SOURCE + 11, 1, 411, 40);
        clear_event(SOURCE + 12); put(SOURCE + 12, 5, 411, 40); put(SOURCE + 12, 20, 410, 40); put(SOURCE + 12, 21, 442, 12);
        for (i = 9; i < 13; i = i + 1) begin
            sort_event(SOURCE + i);
            send_all_schedules(SOURCE + i);
        end
        repeat (4 * 60) @(negedge clk);
        build_grid;
        write_entry(400); write_entry(401); write_entry(410);
        run_check(1'b0, "restored");

        // Core resets. The first cuts a stream and ends in the last cycle of
        // the slot, so the next event's first cell comes in the first cycle
        // after it. That event and those after it until the map clear ends
        // are published empty. The second reset cuts the pass of the event
        // before, again with a cell in the first cycle after the reset.
        random_event(event_count); schedule = 0; period = 60; send_event;
        random_event(event_count); schedule = 0; period = 110;
        reset_at = 107; cut_stream = 1'b1; send_event;
        repeat (7) begin
            random_event(event_count); schedule = 1; period = 60; send_event;
        end
        random_event(event_count); schedule = 0; period = 100; send_event;
        random_event(event_count); schedule = 0; period = 60; send_event;
        // The event whose pass the next reset cuts leaves a cell in the map,
        // in the addresses that its own sweep would have zeroed. The event 64
        // later carries the same bank and tag and a lower neighbor of that
        // cell, which must stay a seed.
        stale_event   = event_count;
        stale_number  = dut.event_number;
        stale_address = {stale_number[5:1], 4'd5};
        random_event(event_count);
        put(event_count, 0, stale_address, 200);
        sort_event(event_count);
        schedule = 0; period = 60; send_event;
        random_event(event_count); schedule = 1; period = 93;
        reset_at = 30; send_event;
        lost[event_count - 2] = 1'b1;
        repeat (7) begin
            random_event(event_count); schedule = 2; period = 60; send_event;
        end
        random_event(event_count); schedule = 0; period = 110; send_event;

        // random events, some of them broken, schedules and slot lengths
        while (event_count < EVENTS) begin
            random_event(event_count);
            if (event_count == stale_event + 64) begin
                clear_event(event_count);
                put(event_count, 0, stale_address + 1, 50);
                if (dut.event_number !== stale_number) begin
                    errors = errors + 1;
                    $display("FAIL stale entry case: event number %0d, expected %0d", dut.event_number, stale_number);
                end
            end
            if ({$random} % 8 == 0) break_event(event_count, {$random} % 4);
            schedule = {$random} % 4;
            period   = ({$random} % 10 == 0) ? 61 + {$random} % 12 : 60;
            send_event;
        end
        stop_stream;
        repeat (4 * 60) @(negedge clk);

        for (i = 0; i < EVENTS; i = i + 1) lost_count = lost_count + lost[i];
        if (done_count != EVENTS - lost_count) begin
            errors = errors + 1;
            $display("FAIL %0d cluster_done strobes for %0d events, %0d of them cut by a reset", done_count,
                     EVENTS, lost_count);
        end
        if (rejects_expected == 0) begin
            errors = errors + 1;
            $display("FAIL no event broke the rule, so cluster_reject was never tested");
        end
        $display("%0d events rejected, %0d expected, %0d flagged events broke the rule", rejects_seen,
                 rejects_expected, flagged_breakers);
        if (errors == 0) $display("PASS %0d events", EVENTS);
        else             $display("FAIL %0d errors", errors);
        $finish;
    end
    // a run that hangs is a failure
    initial begin
        #2_000_000;
        $display("FAIL time-out");
        $finish;
    end
endmodule
