// Fourteen layer clusterers against the model's ranked 2D records
`timescale 1ns / 1ps

module unit_cluster_tb;
    parameter MAX_EVENTS = 2000;

    localparam LAYERS = 14;
    localparam EVENT_CYCLES = 60;

    // The bench places every verdict in the last cycle of its 60-cycle slot,
    // so verdicts stay 60 cycles apart whatever the schedule, and the next
    // event's first cell can follow a verdict by one cycle.
    localparam VERDICT_CYCLE = 59;

    // Clustering after the last cell may take 60 core cycles (latency
    // budget), so cluster_done comes at most 59 cycles after the verdict.
    localparam LATENCY_BUDGET = 59;

    // check names, counted separately so a report says which one failed
    localparam C_TABLE_CHECK = 0, C_CHECK_DONE = 1, C_COUNT_SUM = 2, C_RECORD = 3, C_ENERGY = 4,
               C_UNUSED_ENERGY = 5, C_LATENCY = 6, C_DONE_COUNT = 7, C_FLAGGED = 8, C_BUDGET = 9,
               C_REJECT = 10, C_CASE_RULE = 11, C_CHECKS = 12;
    integer passed [0:C_CHECKS-1];
    integer failed [0:C_CHECKS-1];
    string  check_name [0:C_CHECKS-1];
    integer messages = 0;
    bit     verbose = 1'b0;
    initial verbose = $test$plusargs("verbose");

    // +plant=NAME makes one expectation wrong, to show that its check fails
    string plant = "";
    initial if (!$value$plusargs("plant=%s", plant)) plant = "";

    task automatic result(input integer check, input bit good, input string text);
        if (good)
            passed[check] = passed[check] + 1;
        else begin
            failed[check] = failed[check] + 1;
            if (messages < 40 && failed[check] <= 8) begin
                $display("FAIL %s: %s", check_name[check], text);
                messages = messages + 1;
            end
        end
    endtask

    // clock and cycle count
    reg clk = 1'b0;
    always #5 clk = ~clk;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // units
    reg                rst = 1'b1;
    reg                cell_valid = 1'b0;
    reg                cell_first = 1'b0;
    reg  [4:0]         cell_slot = 5'd0;
    reg                layer_verdict = 1'b0;
    reg  [8:0]         cell_address [0:LAYERS-1];
    reg  [7:0]         cell_energy  [0:LAYERS-1];
    reg  [2:0]         layer_flags  [0:LAYERS-1];
    wire [LAYERS-1:0]  cluster_done;
    wire [LAYERS-1:0]  cluster_reject;
    wire [5:0]         cluster_count [0:LAYERS-1];
    wire [12:0]        layer_sum     [0:LAYERS-1];
    reg  [4:0]         rank_address  [0:LAYERS-1];
    wire [12:0]        rank_energy   [0:LAYERS-1];
    wire [137:0]       rank_record   [0:LAYERS-1];
    reg                table_write_enable = 1'b0;
    reg  [10:0]        table_write_address = 11'd0;
    reg  [31:0]        table_write_data [0:LAYERS-1];
    reg                check_start = 1'b0;
    wire [LAYERS-1:0]  check_done;
    wire [LAYERS-1:0]  check_error;

    genvar g;
    generate
        for (g = 0; g < LAYERS; g = g + 1) begin : layer
            cluster_layer #(.LAYER(g)) unit (
                .clk                 (clk),
                .rst                 (rst),
                .cell_valid          (cell_valid),
                .cell_first          (cell_first),
                .cell_slot           (cell_slot),
                .cell_address        (cell_address[g]),
                .cell_energy         (cell_energy[g]),
                .layer_verdict       (layer_verdict),
                .layer_flags         (layer_flags[g]),
                .cluster_done        (cluster_done[g]),
                .cluster_reject      (cluster_reject[g]),
                .cluster_count       (cluster_count[g]),
                .layer_sum           (layer_sum[g]),
                .rank_address        (rank_address[g]),
                .rank_energy         (rank_energy[g]),
                .rank_record         (rank_record[g]),
                .table_write_enable  (table_write_enable),
                .table_write_address (table_write_address),
                .table_write_data    (table_write_data[g]),
                .check_start         (check_start),
                .check_done          (check_done[g]),
                .check_error         (check_error[g])
            );
        end
    endgenerate

    // case data
    reg [559:0] payload  [0:LAYERS*MAX_EVENTS-1];
    reg [137:0] clusters [0:LAYERS*33*MAX_EVENTS-1];
    reg [240:0] header   [0:65*MAX_EVENTS-1];
    reg [79:0]  geometry [0:LAYERS*512-1];
    reg [79:0]  column   [0:511];
    integer     events;
    string      geometry_folder;

    // Cases follow each other in one run, so the latency is compared across
    // them as well. Event k of the run has its verdict in verdict_cycle[k].
    // emptied[k] marks the layers that must publish nothing, because their
    // verdict carried a flag or their cells broke the rule, and rejected[k]
    // those of the second kind.
    integer verdict_cycle [0:16*MAX_EVENTS-1];
    reg [LAYERS-1:0] emptied [0:16*MAX_EVENTS-1];
    reg [LAYERS-1:0] rejected [0:16*MAX_EVENTS-1];
    integer case_base = 0;
    integer run_events = 0;
    integer latency = -1;
    integer done_count [0:LAYERS-1];
    integer flagged_lists = 0;
    integer rejected_lists = 0;

    task automatic read_config(input string folder);
        integer fd, n;
        string name, value;
        events = -1;
        geometry_folder = "";
        fd = $fopen({folder, "/config.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL cannot read %s/config.txt", folder);
            finish_and_fail;
        end
        while (!$feof(fd)) begin
            n = $fscanf(fd, "%s %s\n", name, value);
            if (name == "events") n = $sscanf(value, "%d", events);
            if (name == "geometry") geometry_folder = value;
        end
        $fclose(fd);
        if (events < 1 || geometry_folder == "") begin
            $display("FAIL %s/config.txt lacks events or geometry", folder);
            finish_and_fail;
        end
    endtask

`ifdef VERILATOR
    import "DPI-C" function void exit(input int code);
`endif
    string closing = "0 passed, 1 failed";
    bit    closing_failed = 1'b1;

    task automatic stop_failed;
`ifdef VERILATOR
        exit(1);
`else
        $fatal(1);
`endif
    endtask

    task automatic finish_and_fail;
        $display("0 passed, 1 failed");
        stop_failed;
    endtask

    // Table rules of the specification, evaluated here independently of the unit
    function automatic bit table_broken(input integer l);
        integer entry, d, other;
        reg [9:0] field, back;
        table_broken = 1'b0;
        for (entry = 0; entry < 512; entry = entry + 1)
            for (d = 0; d < 6; d = d + 1) begin
                field = geometry[512*l + entry][10*d+29 -: 10];
                if (field[9]) begin
                    other = field[8:0];
                    back = geometry[512*l + other][10*((d+3)%6)+29 -: 10];
                    if (back != {1'b1, entry[8:0]}) table_broken = 1'b1;
                    if (d < 3 && other <= entry) table_broken = 1'b1;
                end
            end
    endfunction

    task automatic write_tables;
        integer entry, word, l;
        for (entry = 0; entry < 512; entry = entry + 1)
            for (word = 0; word < 3; word = word + 1) begin
                @(negedge clk);
                table_write_enable = 1'b1;
                table_write_address = {entry[8:0], word[1:0]};
                for (l = 0; l < LAYERS; l = l + 1)
                    table_write_data[l] = word == 0 ? {2'b00, geometry[512*l + entry][49:20]} :
                                          word == 1 ? {2'b00, geometry[512*l + entry][79:50]} :
                                                      {12'd0, geometry[512*l + entry][19:0]};
            end
        @(negedge clk);
        table_write_enable = 1'b0;
    endtask

    task automatic run_table_check(input string what, input bit [LAYERS-1:0] expected);
        integer l, waited;
        bit [LAYERS-1:0] seen;
        @(negedge clk);
        check_start = 1'b1;
        @(negedge clk);
        check_start = 1'b0;
        seen = 0;
        for (waited = 0; waited < 20000 && seen != {LAYERS{1'b1}}; waited = waited + 1) begin
            @(posedge clk);
            for (l = 0; l < LAYERS; l = l + 1)
                if (check_done[l]) begin
                    result(C_CHECK_DONE, !seen[l], $sformatf("%s: layer %0d check_done twice", what, l));
                    seen[l] = 1'b1;
                end
        end
        for (l = 0; l < LAYERS; l = l + 1) begin
            result(C_CHECK_DONE, seen[l] && plant != "strobe", $sformatf("%s: layer %0d no check_done", what, l));
            result(C_TABLE_CHECK, check_error[l] === (expected[l] ^ (plant == "table" && l == 0)),
                   $sformatf("%s: layer %0d check_error %b, expected %b", what, l, check_error[l], expected[l]));
        end
        repeat (20) @(posedge clk);
        for (l = 0; l < LAYERS; l = l + 1)
            result(C_TABLE_CHECK, check_error[l] === expected[l],
                   $sformatf("%s: layer %0d check_error not held", what, l));
        $display("table check %s: %0d cycles, flags %b", what, waited, check_error);
    endtask

    // Faults planted one per layer into good tables: symmetry, pure tie
    // order, absent neighbors with junk addresses (legal), a backward link,
    // a entry naming itself.
    task automatic planted_table_check;
        integer l, a, b, c, x;
        bit [LAYERS-1:0] expected;
        expected = 0;
        a = 32 * 6;
        b = a + 1;
        c = a + 2;
        x = 32 * 7 + 9;
        // layer 1: neighbor 0 of x points one column too far
        geometry[512*1 + x][29:20] = {1'b1, x[8:0] + 9'd2};
        // layer 2: a and b swap directions 0 and 3, symmetric but out of tie order
        geometry[512*2 + a][29:20] = 10'd0;
        geometry[512*2 + a][59:50] = {1'b1, b[8:0]};
        geometry[512*2 + b][29:20] = {1'b1, a[8:0]};
        geometry[512*2 + b][59:50] = 10'd0;
        geometry[512*2 + c][59:50] = 10'd0;
        // layer 3: junk addresses behind clear present bits
        for (a = 0; a < 512; a = a + 1)
            for (b = 0; b < 6; b = b + 1)
                if (!geometry[512*3 + a][10*b+29]) geometry[512*3 + a][10*b+28 -: 9] = 9'h1FF - a[8:0];
        // layer 4: neighbor 4 of x names a entry that does not name it back
        geometry[512*4 + x][69:60] = {1'b1, x[8:0] - 9'd40};
        // layer 5: x is its own neighbor 0
        geometry[512*5 + x][29:20] = {1'b1, x[8:0]};
        expected = 14'b00_0000_0011_0110;
        for (l = 0; l < LAYERS; l = l + 1)
            if (table_broken(l) != expected[l]) begin
                $display("FAIL planted table %0d is not what its fault says", l);
                finish_and_fail;
            end
        write_tables;
        run_table_check("planted faults", expected);
    endtask

    task automatic load_geometry(input string folder);
        integer l, entry;
        for (l = 0; l < LAYERS; l = l + 1) begin
            for (entry = 0; entry < 512; entry = entry + 1) column[entry] = 80'bx;
            $readmemh($sformatf("%s/layer_%02d.hex", folder, l), column);
            for (entry = 0; entry < 512; entry = entry + 1) begin
                if (^column[entry] === 1'bx) begin
                    $display("FAIL %s layer %0d entry %0d missing", folder, l, entry);
                    finish_and_fail;
                end
                geometry[512*l + entry] = column[entry];
            end
        end
    endtask

    // Stream schedules. The cells always come in the receivers' decoding
    // order, because the order rule is defined on it, and only their cycles
    // change. Event k of the run takes schedule k mod 3 unless +schedule=N
    // holds one.
    localparam SCHEDULES = 3;
    localparam SCHEDULE_BURST = 0, SCHEDULE_SPREAD = 1, SCHEDULE_RANDOM = 2;
    string  schedule_name [0:SCHEDULES-1];
    integer schedule_events [0:SCHEDULES-1];
    integer fixed_schedule = -1;
    integer plan_slot [0:31];
    integer plan_cycle [0:31];
    integer plan_span;
    integer stream_seed = 7;

    // slot 0, then k and 16+k as the two pairs decode them, and slot 16
    // last, whose upper bits end the first pair's frame
    function automatic integer receiver_slot(input integer p);
        receiver_slot = p == 0 ? 0 : p == 31 ? 16 : p % 2 == 1 ? (p + 1) / 2 : 16 + p / 2;
    endfunction

    task automatic plan(input integer schedule);
        integer i, j, placed, c;
        bit [63:0] used;
        for (i = 0; i < 32; i = i + 1) begin
            plan_slot[i] = receiver_slot(i);
            plan_cycle[i] = schedule == SCHEDULE_BURST ? i : (i * 58 + 15) / 31;
        end
        plan_span = schedule == SCHEDULE_BURST ? 32 : 59;
        if (schedule == SCHEDULE_RANDOM) begin
            plan_span = 32 + {$random(stream_seed)} % 28;
            used = 64'd1 | (64'd1 << (plan_span - 1));
            placed = 2;
            while (placed < 32) begin
                c = 1 + {$random(stream_seed)} % (plan_span - 2);
                if (!used[c]) begin
                    used[c] = 1'b1;
                    placed = placed + 1;
                end
            end
            j = 0;
            for (c = 0; c < plan_span; c = c + 1)
                if (used[c]) begin
                    plan_cycle[j] = c;
                    j = j + 1;
                end
        end
    endtask

    // CRC-16/CCITT-FALSE of the cell bits. A case line whose CRC fails is
    // a layer that the receivers flagged, so a set payload flag there is
    // theirs and not a rejection.
    function automatic bit crc_good(input reg [559:0] bits);
        reg [15:0] crc;
        integer i;
        crc = 16'hFFFF;
        for (i = 559; i >= 16; i = i - 1)
            crc = {crc[14:0], 1'b0} ^ ((bits[i] ^ crc[15]) ? 16'h1021 : 16'h0000);
        crc_good = crc == bits[15:0];
    endfunction

    // Order and address rule of the input format, evaluated here
    // independently of the model and the unit
    function automatic bit breaks_rule(input reg [559:0] bits);
        integer p, s;
        reg [16:0] key, previous;
        bit [511:0] seen;
        bit any;
        breaks_rule = 1'b0;
        seen = 0;
        any = 1'b0;
        previous = 0;
        for (p = 0; p < 32; p = p + 1) begin
            s = receiver_slot(p);
            key = {bits[550 - 17*s -: 8], bits[559 - 17*s -: 9]};
            if (key[16:9] != 0) begin
                if ((any && key >= previous) || seen[key[8:0]]) breaks_rule = 1'b1;
                seen[key[8:0]] = 1'b1;
                previous = key;
                any = 1'b1;
            end
        end
    endfunction

    // A flag is added to one layer in every fifth event, on top of the
    // case's own, so flags also meet layers with cells. Every other time the
    // layer is one that the case rejects, if there is one, so a broken rule
    // also meets a flagged verdict, which must then raise no cluster_reject.
    // The other times leave the rejections of the event alone.
    function automatic [2:0] added_flags(input integer k);
        added_flags = (k / 5) % 5 == 0 ? 3'b001 : (k / 5) % 5 == 1 ? 3'b100 : (k / 5) % 5 == 2 ? 3'b010 :
                      (k / 5) % 5 == 3 ? 3'b110 : 3'b111;
    endfunction

    // Event e of the case, slot s of layer l from payload bits 559-17s down.
    // The receivers' verdict is the case's flags, except that a payload flag
    // on a line with a good CRC is a rejection by the clusterer. A flagged
    // layer with an all-zero payload line gets random cells with energy
    // instead, as a stale buffer block would give, and the clusterer must
    // drop them.
    task automatic drive_event(input integer e);
        integer t, p, l, s, first, schedule, k, missing, chosen;
        reg [559:0] bits;
        reg [2:0] case_flags, receiver;
        reg [2:0] flags [0:LAYERS-1];
        reg [18:0] case_head;
        bit broken, good;
        k = run_events;
        schedule = fixed_schedule >= 0 ? fixed_schedule : k % SCHEDULES;
        schedule_events[schedule] = schedule_events[schedule] + 1;
        plan(schedule);
        first = VERDICT_CYCLE - plan_span;
        chosen = (k / 5) % LAYERS;
        for (l = LAYERS - 1; l >= 0; l = l - 1) begin
            bits = payload[LAYERS*e + l];
            case_flags = header[65*e][48 - 3*l -: 3];
            case_head = clusters[33*(LAYERS*e + l)][18:0];
            good = crc_good(bits);
            broken = breaks_rule(bits);
            receiver = {case_flags[2:1], case_flags[0] && !good};
            if (receiver == 3'b000)
                result(C_CASE_RULE, case_flags[0] == broken && good && (!broken || case_head == 0),
                       $sformatf("case event %0d layer %0d: payload flag %b, rule %s, CRC %s, count %0d sum %0d",
                                 e, l, case_flags[0], broken ? "broken" : "kept", good ? "good" : "bad",
                                 case_head[18:13], case_head[12:0]));
            flags[l] = receiver;
            rejected[k][l] = receiver == 3'b000 && case_flags[0];
            if (rejected[k][l] && (k / 5) % 2 == 1) chosen = l;
        end
        for (l = 0; l < LAYERS; l = l + 1) begin
            if (k % 5 == 2 && l == chosen) begin
                flags[l] = flags[l] | added_flags(k);
                rejected[k][l] = 1'b0;
            end
            emptied[k][l] = flags[l] != 3'b000 || rejected[k][l];
        end
        run_events = run_events + 1;

        // +plant=missing leaves out the first slot of layer 0 that has a cell, in event 1 of the run
        missing = -1;
        if (plant == "missing" && k == 1)
            for (p = 31; p >= 0; p = p - 1) begin
                bits = payload[LAYERS*e];
                if (bits[550 - 17*plan_slot[p] -: 8] != 0) missing = p;
            end

        p = 0;
        for (t = 0; t < EVENT_CYCLES; t = t + 1) begin
            @(negedge clk);
            cell_valid = 1'b0;
            cell_first = 1'b0;
            cell_slot = $random;
            layer_verdict = 1'b0;
            for (l = 0; l < LAYERS; l = l + 1) begin
                cell_address[l] = $random;
                cell_energy[l] = $random;
                layer_flags[l] = $random;
            end
            if (p < 32 && t == first + plan_cycle[p]) begin
                s = plan_slot[p];
                if (p != missing) begin
                    cell_valid = 1'b1;
                    cell_first = p == 0;
                    cell_slot = s;
                    for (l = 0; l < LAYERS; l = l + 1) begin
                        bits = payload[LAYERS*e + l];
                        cell_address[l] = bits[559 - 17*s -: 9];
                        cell_energy[l] = bits[550 - 17*s -: 8];
                        if (flags[l] != 3'b000 && payload[LAYERS*e + l] == 560'd0) begin
                            cell_address[l] = $random;
                            cell_energy[l] = $random | 1;
                        end
                    end
                end
                p = p + 1;
            end
            if (t == VERDICT_CYCLE) begin
                verdict_cycle[k] = cycle;
                layer_verdict = 1'b1;
                for (l = 0; l < LAYERS; l = l + 1) layer_flags[l] = flags[l];
            end
        end
    endtask

    // Readback. The list is read in cycles 1 to 59 after cluster_done, ranks
    // 0 to 31 and then 31 down to 5, so the end of the window is read too.
    generate
        for (g = 0; g < LAYERS; g = g + 1) begin : reader
            integer phase = -1;
            integer event_index;
            integer count;
            integer previous_rank;
            reg [137:0] expected;

            function automatic [4:0] rank_at(input integer p);
                rank_at = p <= 32 ? p - 1 : 31 - (p - 33);
            endfunction

            initial rank_address[g] = 5'd0;

            always @(posedge clk) begin
                if (phase >= 1) begin
                    // energy of this cycle's address
                    expected = clusters[33*(LAYERS*event_index + g) + 1 + rank_at(phase)];
                    if (rank_at(phase) < count)
                        result(C_ENERGY, rank_energy[g] === expected[133:121],
                               $sformatf("event %0d layer %0d rank %0d energy %0d, expected %0d", event_index, g,
                                         rank_at(phase), rank_energy[g], expected[133:121]));
                    else
                        result(C_UNUSED_ENERGY, rank_energy[g] === {12'd0, plant == "unused"},
                               $sformatf("event %0d layer %0d rank %0d past the count has energy %0d", event_index,
                                         g, rank_at(phase), rank_energy[g]));
                    // record of the previous cycle's address
                    if (phase >= 2 && previous_rank < count) begin
                        expected = clusters[33*(LAYERS*event_index + g) + 1 + previous_rank];
                        result(C_RECORD, rank_record[g] === expected,
                               $sformatf("event %0d layer %0d rank %0d record %h, expected %h", event_index, g,
                                         previous_rank, rank_record[g], expected));
                    end
                    previous_rank = rank_at(phase);
                end
                if (phase >= 1 && phase < EVENT_CYCLES)
                    phase <= phase + 1;
                if (phase == EVENT_CYCLES - 1)
                    phase <= -1;

                if (cluster_done[g] === 1'b1) begin
                    if (verbose) $display("layer %0d cluster_done in cycle %0d", g, cycle);
                    // a strobe with no event outstanding is reported and not matched
                    event_index = done_count[g] - case_base;
                    if (done_count[g] >= run_events) begin
                        result(C_DONE_COUNT, 1'b0, $sformatf("layer %0d cluster_done in cycle %0d without an event",
                                                            g, cycle));
                    end else begin
                        done_count[g] = done_count[g] + 1;
                        // the first list sets the latency, which must be the unit's own figure
                        if (latency < 0) begin
                            latency = cycle - verdict_cycle[done_count[g] - 1];
                            result(C_LATENCY, latency == layer[g].unit.DONE_LATENCY,
                                   $sformatf("latency %0d, the unit's DONE_LATENCY is %0d", latency,
                                             layer[g].unit.DONE_LATENCY));
                        end
                        result(C_LATENCY, cycle - verdict_cycle[done_count[g] - 1] == latency + (plant == "latency"),
                               $sformatf("event %0d layer %0d latency %0d, expected %0d", event_index, g,
                                         cycle - verdict_cycle[done_count[g] - 1], latency));
                        result(C_BUDGET, cycle - verdict_cycle[done_count[g] - 1] <= LATENCY_BUDGET,
                               $sformatf("event %0d layer %0d latency %0d over %0d", event_index, g,
                                         cycle - verdict_cycle[done_count[g] - 1], LATENCY_BUDGET));
                        expected = clusters[33*(LAYERS*event_index + g)];
                        result(C_REJECT, cluster_reject[g] === (rejected[done_count[g] - 1][g] ^ (plant == "reject")),
                               $sformatf("event %0d layer %0d cluster_reject %b, expected %b", event_index, g,
                                         cluster_reject[g], rejected[done_count[g] - 1][g]));
                        if (emptied[done_count[g] - 1][g]) begin
                            // flagged verdict or broken rule, nothing published
                            count = 0;
                            if (rejected[done_count[g] - 1][g]) rejected_lists = rejected_lists + 1;
                            else flagged_lists = flagged_lists + 1;
                            result(C_FLAGGED, cluster_count[g] === 6'd0 && layer_sum[g] === 13'd0,
                                   $sformatf("event %0d layer %0d %s, count %0d sum %0d", event_index, g,
                                             rejected[done_count[g] - 1][g] ? "rejected" : "flagged",
                                             cluster_count[g], layer_sum[g]));
                        end else begin
                            count = expected[18:13];
                            result(C_COUNT_SUM, cluster_count[g] === expected[18:13] && layer_sum[g] === expected[12:0],
                                   $sformatf("event %0d layer %0d count %0d sum %0d, expected %0d and %0d",
                                             event_index, g, cluster_count[g], layer_sum[g], expected[18:13],
                                             expected[12:0]));
                        end
                        phase <= 1;
                        rank_address[g] <= 5'd0;
                    end
                end else if (phase >= 1 && phase < EVENT_CYCLES - 1)
                    rank_address[g] <= rank_at(phase + 1);
                else
                    rank_address[g] <= $random;
            end
        end
    endgenerate

    // one case: table, its check, then every event back to back
    task automatic run_case(input string folder, input integer limit);
        integer e, l, n;
        bit [LAYERS-1:0] expected;
        read_config(folder);
        if (limit > 0 && limit < events) events = limit;
        if (events > MAX_EVENTS) begin
            $display("FAIL %s has more than %0d events", folder, MAX_EVENTS);
            finish_and_fail;
        end
        $readmemh({folder, "/layers.hex"}, payload, 0, LAYERS*events - 1);
        $readmemh({folder, "/clusters.hex"}, clusters, 0, LAYERS*33*events - 1);
        $readmemh({folder, "/sorted.hex"}, header, 0, 65*events - 1);
        load_geometry(geometry_folder);
        for (l = 0; l < LAYERS; l = l + 1) expected[l] = table_broken(l);
        write_tables;
        run_table_check(geometry_folder, expected);

        // wait for the previous case to drain
        for (n = 0; n < 400; n = n + 1) @(posedge clk);
        for (l = 0; l < LAYERS; l = l + 1)
            result(C_DONE_COUNT, done_count[l] == run_events,
                   $sformatf("layer %0d gave %0d lists for %0d events", l, done_count[l], run_events));
        case_base = run_events;
        for (e = 0; e < events; e = e + 1) drive_event(e);
        @(negedge clk);
        cell_valid = 1'b0;
        cell_first = 1'b0;
        layer_verdict = 1'b0;
        for (n = 0; n < 400; n = n + 1) @(posedge clk);
        for (l = 0; l < LAYERS; l = l + 1)
            result(C_DONE_COUNT, done_count[l] == run_events + (plant == "done"),
                   $sformatf("layer %0d gave %0d lists for %0d events", l, done_count[l], run_events));
        $display("case %s: %0d events", folder, events);
    endtask

    initial begin : main
        string list, folder;
        integer i, start, limit, l, total_passed, total_failed;
        check_name[C_TABLE_CHECK] = "table check flag";
        check_name[C_CHECK_DONE] = "table check done strobe";
        check_name[C_COUNT_SUM] = "cluster count and layer sum";
        check_name[C_RECORD] = "2D record by rank";
        check_name[C_ENERGY] = "rank energy";
        check_name[C_UNUSED_ENERGY] = "rank energy past the count is zero";
        check_name[C_LATENCY] = "fixed latency";
        check_name[C_DONE_COUNT] = "one list per event";
        check_name[C_FLAGGED] = "flagged or rejected layer is empty";
        check_name[C_BUDGET] = "latency within the budget";
        check_name[C_REJECT] = "reject flag";
        check_name[C_CASE_RULE] = "case flag follows the cell rule";
        schedule_name[SCHEDULE_BURST] = "32 cycles back to back";
        schedule_name[SCHEDULE_SPREAD] = "spread over 59 cycles";
        schedule_name[SCHEDULE_RANDOM] = "random gaps";
        for (i = 0; i < SCHEDULES; i = i + 1) schedule_events[i] = 0;
        if ($value$plusargs("schedule=%d", fixed_schedule)) ;
        if ($value$plusargs("stream_seed=%d", stream_seed)) ;
        for (i = 0; i < C_CHECKS; i = i + 1) begin
            passed[i] = 0;
            failed[i] = 0;
        end
        for (l = 0; l < LAYERS; l = l + 1) begin
            done_count[l] = 0;
            cell_address[l] = 0;
            cell_energy[l] = 0;
            layer_flags[l] = 0;
            table_write_data[l] = 0;
        end
        if (!$value$plusargs("cases=%s", list)) begin
            $display("FAIL no +cases=FOLDER[:FOLDER...]");
            finish_and_fail;
        end
        if (!$value$plusargs("events=%d", limit)) limit = 0;

        repeat (4) @(posedge clk);
        @(negedge clk) rst = 1'b0;
        repeat (4) @(posedge clk);

        load_geometry("tests/cases/geometry");
        planted_table_check;

        start = 0;
        for (i = 0; i <= list.len(); i = i + 1)
            if (i == list.len() || list[i] == ":") begin
                folder = list.substr(start, i - 1);
                start = i + 1;
                run_case(folder, limit);
            end

        for (i = 0; i < SCHEDULES; i = i + 1)
            $display("schedule %-28s %0d events", schedule_name[i], schedule_events[i]);
        $display("latency layer_verdict to cluster_done: %0d core_clk cycles", latency);
        $display("lists: %0d flagged, %0d rejected", flagged_lists, rejected_lists);
        total_passed = 0;
        total_failed = 0;
        for (i = 0; i < C_CHECKS; i = i + 1) begin
            if (passed[i] + failed[i] == 0) begin
                $display("FAIL %s: never ran", check_name[i]);
                failed[i] = 1;
            end
            $display("%-40s %0d passed, %0d failed", check_name[i], passed[i], failed[i]);
            total_passed = total_passed + passed[i];
            total_failed = total_failed + failed[i];
        end
        closing = $sformatf("%0d passed, %0d failed", total_passed, total_failed);
        closing_failed = total_failed != 0;
        $finish;
    end

    // The closing line comes after the simulator's own $finish message.
    final begin
        $display("%s", closing);
        if (closing_failed) stop_failed;
    end

    // a run that hangs is a failure
    initial begin
        #(64'd2_000_000_000);
        $display("FAIL time-out");
        finish_and_fail;
    end
endmodule
