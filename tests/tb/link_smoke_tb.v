// Smoke testbench for cone_linker against a sequential reference and model cases
`timescale 1ns/1ps
module link_smoke_tb;

    reg core_clk = 0, link_clk = 0;
    always #5 core_clk = ~core_clk;
    always #8.333 link_clk = ~link_clk;

    reg          core_reset = 1, link_reset = 1;
    reg          input_write_enable = 0, input_header_write = 0, input_commit = 0;
    reg  [6:0]   input_write_address = 0;
    reg  [137:0] input_write_data = 0;
    reg  [240:0] input_header_data = 0;
    reg          event_start = 0;
    reg  [10:0]  cone_radius = 20;
    reg  [12:0]  seed_threshold = 0;
    reg  [5:0]   table_read_address = 0;
    wire [161:0] table_read_data;
    wire         table_ready;
    wire [6:0]   table_entry_count, table_unlinked_count;
    wire [16:0]  table_unlinked_sum;
    wire [240:0] table_header;
    wire         table_input_late;
    wire         energy_write;
    wire [5:0]   energy_index;
    wire [16:0]  energy_value;

    cone_linker dut (
        .core_clk(core_clk), .core_reset(core_reset),
        .input_write_enable(input_write_enable), .input_write_address(input_write_address),
        .input_write_data(input_write_data), .input_header_write(input_header_write),
        .input_header_data(input_header_data), .input_commit(input_commit),
        .link_clk(link_clk), .link_reset(link_reset), .event_start(event_start),
        .cone_radius(cone_radius), .seed_threshold(seed_threshold),
        .table_read_address(table_read_address), .table_read_data(table_read_data),
        .table_ready(table_ready), .table_entry_count(table_entry_count),
        .table_unlinked_sum(table_unlinked_sum), .table_unlinked_count(table_unlinked_count),
        .table_header(table_header), .table_input_late(table_input_late),
        .energy_write(energy_write), .energy_index(energy_index), .energy_value(energy_value));

    // event storage
    parameter EVENTS = 120;
    localparam LATENCY = 72;
    localparam CASE_EVENTS = 2000;
    reg [137:0] record [0:EVENTS-1][0:63];
    integer     record_total [0:EVENTS-1];
    reg [240:0] header [0:EVENTS-1];
    integer     radius_of [0:EVENTS-1];
    integer     threshold_of [0:EVENTS-1];

    // expected tables
    reg [161:0] expect_entry [0:EVENTS-1][0:63];
    integer     expect_count [0:EVENTS-1];
    integer     expect_unlinked_sum [0:EVENTS-1];
    integer     expect_unlinked_count [0:EVENTS-1];
    integer     expect_choice [0:EVENTS-1][0:63];

    // ------------------------------------------------------------------
    // reference: the specification's division and linking rule, one record
    // at a time

    function integer bitlen_ref(input integer value);
        integer b;
        begin
            bitlen_ref = 0;
            for (b = 0; b < 31; b = b + 1)
                if (value >= (1 << b))
                    bitlen_ref = b + 1;
        end
    endfunction

    function integer div_ref(input [63:0] num, input integer den, input integer qmax);
        integer e, mant;
        reg [63:0] recip, q;
        begin
            e = bitlen_ref(den);
            mant = (den * 1024) >> e;
            recip = ((64'd1 << 27) - 1) / mant;
            q = (num * recip + (64'd1 << (16 + e))) >> (17 + e);
            div_ref = q > qmax ? qmax : q[31:0];
        end
    endfunction

    integer au [0:63], av [0:63];
    reg [63:0] s_e [0:63], s_u [0:63], s_v [0:63], s_uu [0:63], s_vv [0:63], s_em [0:63];

    task reference(input integer ev);
        integer i, j, n, best, bestd, gap, pu, pv, energy, k, du, dv;
        begin
            n = 0;
            expect_unlinked_sum[ev] = 0;
            expect_unlinked_count[ev] = 0;
            for (i = 0; i < record_total[ev]; i = i + 1) begin
                energy = record[ev][i][133:121];
                pu = energy == 0 ? 0 : div_ref(record[ev][i][120:98], energy, 1023);
                pv = energy == 0 ? 0 : div_ref(record[ev][i][97:75], energy, 1023);
                best = -1;
                bestd = 0;
                for (j = 0; j < n; j = j + 1) begin
                    gap = (pu > au[j] ? pu - au[j] : au[j] - pu) + (pv > av[j] ? pv - av[j] : av[j] - pv);
                    if (gap <= radius_of[ev] && (best < 0 || gap < bestd)) begin
                        best = j;
                        bestd = gap;
                    end
                end
                expect_choice[ev][i] = best;
                if (best >= 0) begin
                    k = bitlen_ref(s_e[best]) - bitlen_ref(energy) + 1;
                    if (k < 1) k = 1;
                    if (k > 7) k = 7;
                    du = pu - au[best];
                    dv = pv - av[best];
                    au[best] = au[best] + (du >>> k);
                    av[best] = av[best] + (dv >>> k);
                    s_e[best] += energy;
                    s_u[best] += record[ev][i][120:98];
                    s_v[best] += record[ev][i][97:75];
                    s_uu[best] += record[ev][i][74:42];
                    s_vv[best] += record[ev][i][41:9];
                    if (record[ev][i][137:134] < 8) s_em[best] += energy;
                end else if (energy >= threshold_of[ev] && n < 64) begin
                    expect_choice[ev][i] = 100 + n;
                    au[n] = pu;
                    av[n] = pv;
                    s_e[n] = energy;
                    s_u[n] = record[ev][i][120:98];
                    s_v[n] = record[ev][i][97:75];
                    s_uu[n] = record[ev][i][74:42];
                    s_vv[n] = record[ev][i][41:9];
                    s_em[n] = record[ev][i][137:134] < 8 ? energy : 0;
                    n = n + 1;
                end else begin
                    expect_choice[ev][i] = -1;
                    expect_unlinked_sum[ev] += energy;
                    expect_unlinked_count[ev] += 1;
                end
            end
            expect_count[ev] = n;
            for (j = 0; j < n; j = j + 1)
                expect_entry[ev][j] = {s_e[j][16:0], s_u[j][26:0], s_v[j][26:0], s_uu[j][36:0],
                                       s_vv[j][36:0], s_em[j][16:0]};
        end
    endtask

    // ------------------------------------------------------------------
    // event builders

    function [137:0] make_record(input integer layer, input integer energy, input integer u,
                                 input integer v, input integer seed);
        reg [63:0] su, sv, suu, svv;
        begin
            su = energy * u;
            sv = energy * v;
            suu = su * u / 2 + seed;
            svv = sv * v / 3 + seed;
            make_record = {layer[3:0], energy[12:0], su[22:0], sv[22:0], suu[32:0], svv[32:0], seed[8:0]};
        end
    endfunction

    task set_header(input integer ev);
        begin
            header[ev] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            header[ev][6:0] = record_total[ev];
        end
    endtask

    // Three entries A, B, C at distances 10, 11 and 12 from the last record X.
    // The two records before X join A and B and move them to 15 and 14, so a
    // tree that kept only A and B for X would pick B. X must join C.
    task build_pitfall(input integer ev, input integer extra);
        integer i;
        begin
            radius_of[ev] = 20;
            threshold_of[ev] = 100;
            i = 0;
            record[ev][i] = make_record(1, 200, 490, 500, 1); i = i + 1;   // A
            record[ev][i] = make_record(2, 190, 511, 500, 2); i = i + 1;   // B
            record[ev][i] = make_record(3, 180, 500, 512, 3); i = i + 1;   // C
            // optional unrelated records between, each far from everything
            repeat (extra) begin
                record[ev][i] = make_record(9, 170 - i, 100 + 40 * i, 900, 4); i = i + 1;
            end
            record[ev][i] = make_record(4, 150, 480, 500, 5); i = i + 1;   // joins A, A to 485
            record[ev][i] = make_record(5, 140, 517, 500, 6); i = i + 1;   // joins B, B to 514
            record[ev][i] = make_record(6, 130, 500, 500, 7); i = i + 1;   // X
            record_total[ev] = i;
            set_header(ev);
        end
    endtask

    // A cold entry of S = 8000 joined by a record of E = 3 moves by (x >>> 1) >>> 6,
    // the largest shift, because k is limited to 7. With a limit of 6 it would move
    // by one unit, and the last record, at exactly R from the unmoved axis, would
    // fall out of the cone.
    task build_weight(input integer ev);
        integer i;
        begin
            radius_of[ev] = 200;
            threshold_of[ev] = 0;
            i = 0;
            record[ev][i] = make_record(1, 8000, 500, 500, 1); i = i + 1;   // A
            record[ev][i] = make_record(2, 7000, 100, 900, 2); i = i + 1;   // far
            record[ev][i] = make_record(3, 6000, 900, 100, 3); i = i + 1;   // far
            record[ev][i] = make_record(4, 5000, 100, 100, 4); i = i + 1;   // far
            record[ev][i] = make_record(5, 3, 600, 500, 5); i = i + 1;      // joins A, k = 7
            record[ev][i] = make_record(6, 2, 300, 500, 6); i = i + 1;      // 200 from A
            record_total[ev] = i;
            set_header(ev);
        end
    endtask

    task build_random(input integer ev, input integer radius, input integer threshold);
        integer i, n, centers, c, energy;
        integer cu [0:7], cv [0:7];
        integer energies [0:63];
        integer tmp, a, b;
        begin
            radius_of[ev] = radius;
            threshold_of[ev] = threshold;
            n = $urandom % 3 == 0 ? 64 : $urandom % 65;
            centers = 1 + $urandom % 8;
            for (c = 0; c < centers; c = c + 1) begin
                cu[c] = $urandom % 1024;
                cv[c] = $urandom % 1024;
            end
            for (i = 0; i < n; i = i + 1)
                energies[i] = ($urandom % 4 == 0) ? 1 + $urandom % 8160 : 1 + $urandom % 400;
            for (a = 0; a < n; a = a + 1)
                for (b = a + 1; b < n; b = b + 1)
                    if (energies[b] > energies[a]) begin
                        tmp = energies[a]; energies[a] = energies[b]; energies[b] = tmp;
                    end
            for (i = 0; i < n; i = i + 1) begin
                c = $urandom % centers;
                record[ev][i] = make_record($urandom % 14, energies[i],
                    (cu[c] + $signed($urandom % 61) - 30 + 1024) % 1024,
                    (cv[c] + $signed($urandom % 61) - 30 + 1024) % 1024, $urandom % 512);
            end
            record_total[ev] = n;
            set_header(ev);
        end
    endtask

    // ------------------------------------------------------------------
    // model case: sorted.hex in, table3d.hex expected (+case=DIR)

    reg [240:0] case_sorted [0:CASE_EVENTS*65-1];
    reg [161:0] case_table [0:CASE_EVENTS*65-1];

    task load_case_event(input integer ev, input integer index);
        integer i;
        reg [30:0] top;
        begin
            header[ev] = case_sorted[65*index];
            record_total[ev] = header[ev][6:0] > 64 ? 64 : header[ev][6:0];
            for (i = 0; i < 64; i = i + 1)
                record[ev][i] = case_sorted[65*index+1+i][137:0];
            top = case_table[65*index][30:0];
            expect_count[ev] = top[30:24];
            expect_unlinked_sum[ev] = top[23:7];
            expect_unlinked_count[ev] = top[6:0];
            for (i = 0; i < 64; i = i + 1)
                expect_entry[ev][i] = case_table[65*index+1+i];
        end
    endtask

    // ------------------------------------------------------------------
    // drivers

    task write_event(input integer ev);
        integer i, half;
        begin
            half = ev % 2;
            for (i = 0; i < record_total[ev]; i = i + 1) begin
                @(posedge core_clk);
                input_write_enable <= 1;
                input_write_address <= {half[0], i[5:0]};
                input_write_data <= record[ev][i];
            end
            @(posedge core_clk);
            input_write_enable <= 0;
            input_header_write <= 1;
            input_write_address <= {half[0], 6'd0};
            input_header_data <= header[ev];
            @(posedge core_clk);
            input_header_write <= 0;
            input_commit <= 1;
            @(posedge core_clk);
            input_commit <= 0;
        end
    endtask

    integer started = 0, checked = 0, errors = 0, event_base = 0;
    integer queue_event [0:EVENTS-1];
    integer latency_seen = -1, link_cycle = 0;
    integer start_cycle [0:EVENTS-1];

    task start_event(input integer ev);
        begin
            @(posedge link_clk);
            event_start <= 1;
            queue_event[started] = ev;
            started = started + 1;
            @(posedge link_clk);
            event_start <= 0;
        end
    endtask

    // run a group of events back to back at one event per 72 link cycles
    reg from_case = 0;
    task run_group(input integer first, input integer count);
        integer e, t;
        begin
            cone_radius <= radius_of[first];
            seed_threshold <= threshold_of[first];
            if (!from_case)
                for (e = first; e < first + count; e = e + 1)
                    reference(e);
            write_event(first);
            repeat (4) @(posedge link_clk);
            for (e = first; e < first + count; e = e + 1) begin
                fork
                    start_event(e);
                    if (e + 1 < first + count) write_event(e + 1);
                join
                // 72 link cycles between starts, two of them spent in start_event
                repeat (70) @(posedge link_clk);
            end
            // drain and let the checker finish reading
            repeat (200) @(posedge link_clk);
        end
    endtask

    // ------------------------------------------------------------------
    // checker

    // cycle numbers as the linker samples its inputs
    integer sampled_starts = 0;
    always @(posedge link_clk) begin
        link_cycle <= link_cycle + 1;
        if (event_start) begin
            start_cycle[sampled_starts] = link_cycle;
            sampled_starts = sampled_starts + 1;
        end
    end

    task check_table(input integer ev, input integer latency);
        integer j;
        begin
            latency_seen = latency;
            if (latency != LATENCY) begin
                $display("ERROR event %0d: table_ready %0d cycles after event_start, expected %0d",
                         ev + event_base, latency, LATENCY);
                errors = errors + 1;
            end
            if (table_entry_count !== expect_count[ev] || table_unlinked_sum !== expect_unlinked_sum[ev] ||
                table_unlinked_count !== expect_unlinked_count[ev] || table_header !== header[ev] ||
                table_input_late !== 1'b0) begin
                $display("ERROR event %0d: count %0d/%0d unlinked %0d/%0d %0d/%0d header %0b late %b",
                         ev + event_base, table_entry_count, expect_count[ev], table_unlinked_sum, expect_unlinked_sum[ev],
                         table_unlinked_count, expect_unlinked_count[ev], table_header === header[ev],
                         table_input_late);
                errors = errors + 1;
            end
            for (j = 0; j <= 64; j = j + 1) begin
                @(posedge link_clk);
                if (j < 64)
                    table_read_address <= j;
                if (j > 0 && j - 1 < expect_count[ev]) begin
                    #1;
                    if (table_read_data !== expect_entry[ev][j-1]) begin
                        $display("ERROR event %0d entry %0d: %h expected %h", ev + event_base, j - 1,
                                 table_read_data, expect_entry[ev][j-1]);
                        errors = errors + 1;
                    end
                end
            end
            checked = checked + 1;
        end
    endtask

    always @(posedge link_clk)
        if (table_ready)
            check_table(queue_event[checked], link_cycle - start_cycle[checked]);

    // ------------------------------------------------------------------

    integer ev, group, size, radii [0:6], thresholds [0:3];
    reg [8*200-1:0] case_dir;
    integer case_radius, case_threshold, case_count, total_checked;
    initial begin
        radii[0] = 0; radii[1] = 5; radii[2] = 20; radii[3] = 40;
        radii[4] = 100; radii[5] = 300; radii[6] = 2047;
        thresholds[0] = 0; thresholds[1] = 50; thresholds[2] = 500; thresholds[3] = 8191;
        if ($value$plusargs("seed=%d", ev)) void'($urandom(ev));

        repeat (5) @(posedge core_clk);
        core_reset = 0;
        link_reset = 0;
        repeat (5) @(posedge link_clk);

        if ($value$plusargs("case=%s", case_dir)) begin
            from_case = 1;
            if (!$value$plusargs("radius=%d", case_radius) || !$value$plusargs("threshold=%d", case_threshold) ||
                !$value$plusargs("events=%d", case_count) || case_count > CASE_EVENTS || case_count < 1) begin
                $display("FAIL: case mode needs +radius, +threshold and +events up to %0d", CASE_EVENTS);
                $finish;
            end
            for (ev = 0; ev < CASE_EVENTS * 65; ev = ev + 1) begin
                case_sorted[ev] = {241{1'bx}};
                case_table[ev] = {162{1'bx}};
            end
            $readmemh({case_dir, "/sorted.hex"}, case_sorted, 0, 65 * case_count - 1);
            $readmemh({case_dir, "/table3d.hex"}, case_table, 0, 65 * case_count - 1);
            if (^case_sorted[65*case_count-1] === 1'bx || ^case_table[65*case_count-1] === 1'bx) begin
                $display("FAIL: %0s holds fewer than %0d events", case_dir, case_count);
                $finish;
            end
            // the case runs in groups of up to EVENTS events
            total_checked = 0;
            for (group = 0; group < case_count; group = group + EVENTS) begin
                size = case_count - group > EVENTS ? EVENTS : case_count - group;
                for (int e = 0; e < size; e = e + 1) begin
                    load_case_event(e, group + e);
                    radius_of[e] = case_radius;
                    threshold_of[e] = case_threshold;
                end
                started = 0;
                checked = 0;
                event_base = group;
                sampled_starts = 0;
                run_group(0, size);
                if (checked != size) begin
                    $display("ERROR: %0d tables checked of %0d events", checked, size);
                    errors = errors + 1;
                end
                total_checked = total_checked + checked;
            end
            $display("link_smoke: case %0s, %0d events, latency event_start to table_ready %0d link cycles, %0d errors",
                     case_dir, total_checked, latency_seen, errors);
            if (errors == 0)
                $display("PASS");
            else
                $display("FAIL");
            $finish;
        end

        // directed: the lost-candidate case, then with 1 to 4 far records between
        for (ev = 0; ev < 5; ev = ev + 1)
            build_pitfall(ev, ev);
        run_group(0, 5);
        if (expect_choice[0][5] != 2) begin
            $display("ERROR reference: pitfall record joins %0d instead of C", expect_choice[0][5]);
            errors = errors + 1;
        end

        // directed: the limit of k on a cold entry
        ev = 5;
        if (EVENTS > 5) begin
            build_weight(5);
            run_group(5, 1);
            if (expect_choice[5][5] != 0) begin
                $display("ERROR reference: weight record joins %0d instead of A", expect_choice[5][5]);
                errors = errors + 1;
            end
            ev = 6;
        end

        // random groups
        group = 0;
        while (ev < EVENTS) begin
            size = 4 + $urandom % 12;
            if (ev + size > EVENTS) size = EVENTS - ev;
            for (int e = ev; e < ev + size; e = e + 1)
                build_random(e, group % 7 == 6 ? $urandom % 2048 : radii[$urandom % 7],
                             thresholds[$urandom % 4]);
            for (int e = ev + 1; e < ev + size; e = e + 1) begin
                radius_of[e] = radius_of[ev];
                threshold_of[e] = threshold_of[ev];
            end
            run_group(ev, size);
            ev = ev + size;
            group = group + 1;
        end

        if (checked != EVENTS) begin
            $display("ERROR: %0d tables checked of %0d events", checked, EVENTS);
            errors = errors + 1;
        end
        $display("link_smoke: %0d events, latency event_start to table_ready %0d link cycles, %0d errors",
                 checked, latency_seen, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #500_000_000;
        $display("FAIL: time-out");
        $finish;
    end

endmodule
