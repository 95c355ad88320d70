// Sorter smoke test against a sequential reference sort
`timescale 1ns / 1ps
module sort_smoke_tb;

    parameter EVENTS = 300;
    parameter SEED = 1;
    integer seed = SEED;

    localparam LAYERS = 14;
    localparam LATENCY = 7;

    reg clk = 1'b0;
    reg reset = 1'b1;
    always #5 clk = ~clk;

    reg                  cluster_done = 1'b0;
    reg  [1:0]           event_slot = 2'd0;
    reg  [LAYERS*6-1:0]  cluster_count = 0;
    reg  [LAYERS*13-1:0] layer_sum = 0;
    reg  [LAYERS*3-1:0]  link_flags = 0;
    wire [LAYERS*5-1:0]  rank_address;
    reg  [LAYERS*13-1:0] rank_energy;
    reg  [LAYERS*138-1:0] rank_record;
    wire [1:0]           input_write_enable;
    wire [13:0]          input_write_address;
    wire [275:0]         input_write_data;
    wire [1:0]           input_header_write;
    wire [240:0]         input_header_data;
    wire [1:0]           input_commit;

    sorter dut (
        .clk(clk), .reset(reset),
        .cluster_done(cluster_done), .event_slot(event_slot),
        .cluster_count(cluster_count), .layer_sum(layer_sum), .link_flags(link_flags),
        .rank_address(rank_address), .rank_energy(rank_energy), .rank_record(rank_record),
        .input_write_enable(input_write_enable), .input_write_address(input_write_address),
        .input_write_data(input_write_data), .input_header_write(input_header_write),
        .input_header_data(input_header_data), .input_commit(input_commit));

    // lists of the event being published (bank) and of the one being built
    reg [12:0]  list_energy [0:1][0:LAYERS-1][0:31];
    reg [137:0] list_record [0:1][0:LAYERS-1][0:31];
    reg [5:0]   list_count [0:1][0:LAYERS-1];
    reg         bank = 1'b0;
    reg         lists_open = 1'b0;   // addresses in this cycle read the published lists

    integer l, r, i, j;

    // clusterer model: rank_energy in the same cycle, rank_record one cycle
    // later; anything outside the read window is X
    always @* begin
        for (l = 0; l < LAYERS; l = l + 1)
            rank_energy[13*l +: 13] = lists_open ? list_energy[bank][l][rank_address[5*l +: 5]] : 13'bx;
    end
    always @(posedge clk)
        for (l = 0; l < LAYERS; l = l + 1)
            rank_record[138*l +: 138] <= lists_open ? list_record[bank][l][rank_address[5*l +: 5]] : 138'bx;

    // expected writes per linker
    reg [137:0] expect_data [0:1][0:63];
    reg [240:0] expect_header [0:1];
    reg [6:0]   expect_records [0:1];
    reg         expect_half [0:1];
    integer     commit_time [0:1];
    integer     expect_pending [0:1];
    integer     cycle = 0;
    integer     errors = 0;
    integer     written [0:1];
    integer     events_checked = 0;
    integer     records_checked = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // the lists may be addressed only inside the read window: an address
    // change becomes visible only in cycles t0 + 1 to t0 + 59
    reg [LAYERS*5-1:0] last_address = 0;
    always @(posedge clk) begin
        if (!reset && rank_address !== last_address && !lists_open) begin
            $display("ERROR: list address changed outside the read window at cycle %0d", cycle);
            errors = errors + 1;
        end
        last_address <= rank_address;
    end

    // no unknown control output or read address once reset is released
    always @(posedge clk)
        if (!reset && ^{input_write_enable, input_commit, input_header_write, rank_address} === 1'bx) begin
            $display("ERROR: unknown control output or read address at cycle %0d", cycle);
            errors = errors + 1;
        end

    // reference: repeated selection of the largest head, ties to the lower layer
    reg [5:0] taken [0:LAYERS-1];
    integer best, total, kept;
    task reference(input integer build, input integer linker, input integer half_bit);
        reg [8:0] count2d;
        reg [181:0] sums;
        reg [41:0] flags;
        begin
            total = 0;
            for (l = 0; l < LAYERS; l = l + 1) begin
                taken[l] = 0;
                total = total + list_count[build][l];
            end
            kept = total > 64 ? 64 : total;
            for (i = 0; i < kept; i = i + 1) begin
                best = -1;
                for (l = 0; l < LAYERS; l = l + 1)
                    if (taken[l] < list_count[build][l])
                        if (best < 0 || list_energy[build][l][taken[l]] > list_energy[build][best][taken[best]])
                            best = l;
                expect_data[linker][i] = list_record[build][best][taken[best]];
                taken[best] = taken[best] + 1;
            end
            count2d = total;
            for (l = 0; l < LAYERS; l = l + 1) begin
                sums[13*(LAYERS-1-l) +: 13] = layer_sum[13*l +: 13];
                flags[3*(LAYERS-1-l) +: 3] = link_flags[3*l +: 3];
            end
            expect_header[linker] = {count2d, total > 64, sums, flags, kept[6:0]};
            expect_records[linker] = kept;
            expect_half[linker] = half_bit;
        end
    endtask

    // event shapes
    integer shape, value, other;
    task make_event(input integer build, input integer number);
        begin
            shape = number < 12 ? number % 12 : $unsigned($random) % 12;
            for (l = 0; l < LAYERS; l = l + 1) begin
                case (shape)
                    0, 1, 2: list_count[build][l] = $unsigned($random) % 33;
                    3:       list_count[build][l] = 0;
                    4:       list_count[build][l] = $unsigned($random) % 5;
                    default: list_count[build][l] = 32;
                endcase
                value = 8160;
                for (r = 0; r < 32; r = r + 1) begin
                    case (shape)
                        5: value = 1000 - r;                                 // equal in every layer
                        6: value = l == 3 ? 8000 - r : l == 9 ? 7000 - r : 100 - (($unsigned($random) % 3) == 0);
                        7: value = l == 11 ? 8000 - r : l == 0 ? 7000 - r : 50;
                        8: value = 4000 - 2 * r - (l % 2);                   // two interleaved groups
                        9: value = 300;                                      // one energy everywhere
                        10: value = (l == 0 || l == 13) ? 6000 - r : 20 - (r / 8);
                        11: value = 1 + $unsigned($random) % 4;
                        default: value = value - ($unsigned($random) % 400);
                    endcase
                    if (value < 1) value = 1;
                    if (r > 0 && value > list_energy[build][l][r-1]) value = list_energy[build][l][r-1];
                    list_energy[build][l][r] = value;
                    list_record[build][l][r] = {l[3:0], value[12:0], 121'd0};
                    list_record[build][l][r][120:0] = {$random, $random, $random, $random};
                end
            end
        end
    endtask

    // write monitor
    integer x;
    always @(posedge clk) begin
        for (x = 0; x < 2; x = x + 1) begin
            if (input_commit[x]) begin
                if (expect_pending[x] == 0) begin
                    $display("ERROR: unexpected commit on linker %0d at cycle %0d", x, cycle);
                    errors = errors + 1;
                end else if (cycle != commit_time[x]) begin
                    $display("ERROR: commit on linker %0d at cycle %0d, expected %0d", x, cycle, commit_time[x]);
                    errors = errors + 1;
                end
                if (!input_header_write[x] || input_header_data !== expect_header[x]) begin
                    $display("ERROR: header on linker %0d at cycle %0d\n  got  %h\n  want %h", x, cycle,
                             input_header_data, expect_header[x]);
                    errors = errors + 1;
                end
                if (input_write_address[7*x+6] !== expect_half[x]) begin
                    $display("ERROR: half on linker %0d at commit", x);
                    errors = errors + 1;
                end
                written[x] = 0;
                expect_pending[x] = 0;
                events_checked = events_checked + 1;
            end
            if (input_write_enable[x]) begin
                if (written[x] >= expect_records[x] || cycle != commit_time[x] + written[x]) begin
                    $display("ERROR: write %0d on linker %0d at cycle %0d out of schedule", written[x], x, cycle);
                    errors = errors + 1;
                end else if (input_write_address[7*x +: 7] !== {expect_half[x], 6'(written[x])} ||
                             input_write_data[138*x +: 138] !== expect_data[x][written[x]]) begin
                    $display("ERROR: linker %0d position %0d at cycle %0d\n  got  %h @%h\n  want %h", x,
                             written[x], cycle, input_write_data[138*x +: 138], input_write_address[7*x +: 7],
                             expect_data[x][written[x]]);
                    errors = errors + 1;
                end
                written[x] = written[x] + 1;
                records_checked = records_checked + 1;
            end else if (expect_pending[x] == 0 && written[x] < expect_records[x] &&
                         cycle == commit_time[x] + written[x]) begin
                $display("ERROR: missing write %0d on linker %0d at cycle %0d", written[x], x, cycle);
                errors = errors + 1;
                written[x] = 64;
            end
        end
    end

    integer e, t, build, linker;
    initial begin
        if ($test$plusargs("help")) $finish;
        x = $random(seed);
        expect_pending[0] = 0; expect_pending[1] = 0;
        expect_records[0] = 0; expect_records[1] = 0;
        written[0] = 64; written[1] = 64;
        commit_time[0] = 0; commit_time[1] = 0;
        repeat (5) @(posedge clk);
        reset <= 1'b0;
        repeat (5) @(posedge clk);
        build = 0;
        make_event(build, 0);
        for (e = 0; e < EVENTS; e = e + 1) begin
            // strobe cycle: publish the built lists from the next cycle on
            @(negedge clk);
            linker = e % 2;
            for (l = 0; l < LAYERS; l = l + 1) begin
                cluster_count[6*l +: 6] = list_count[build][l];
                layer_sum[13*l +: 13] = $random;
                link_flags[3*l +: 3] = $random;
            end
            event_slot = {e[1], e[0]};
            cluster_done = 1'b1;
            lists_open = 1'b0;
            reference(build, linker, e[1]);
            expect_pending[linker] = 1;
            commit_time[linker] = cycle + LATENCY;
            @(negedge clk);
            cluster_done = 1'b0;
            bank = build;
            lists_open = 1'b1;
            build = 1 - build;
            make_event(build, e + 1);
            for (t = 1; t < 59; t = t + 1) @(negedge clk);
        end
        @(negedge clk);
        lists_open = 1'b0;
        repeat (100) @(posedge clk);
        if (expect_pending[0] || expect_pending[1]) begin
            $display("ERROR: commit missing at the end");
            errors = errors + 1;
        end
        $display("sort_smoke: %0d events, %0d records checked, %0d errors", events_checked, records_checked, errors);
        if (errors == 0 && events_checked == EVENTS)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
