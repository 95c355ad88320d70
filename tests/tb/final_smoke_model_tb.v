// Finalize against the model's table3d.hex, sorted.hex and words.hex
`timescale 1ns / 1ps
module final_smoke_model_tb;

    parameter CASE = "build/cases/smoke";
    parameter EVENTS = 20;

    localparam LATENCY = 11;
    localparam PAIRS = 29;

    reg clk = 1'b0;
    reg reset = 1'b1;
    always #8 clk = ~clk;

    reg  [1:0]   energy_write = 2'b00;
    reg  [11:0]  energy_index = 0;
    reg  [33:0]  energy_value = 0;
    reg  [1:0]   table_ready = 2'b00;
    wire [5:0]   table_read_address;
    reg  [323:0] table_read_data;
    reg  [13:0]  table_entry_count = 0;
    reg  [33:0]  table_unlinked_sum = 0;
    reg  [13:0]  table_unlinked_count = 0;
    reg  [481:0] table_header = 0;
    reg          table_write_enable = 1'b0;
    reg  [11:0]  table_write_address = 0;
    reg          table_write_data = 1'b0;
    wire         frame_write_enable;
    wire [6:0]   frame_write_address;
    wire [47:0]  frame_write_data;
    wire         frame_write_commit;

    finalize dut (
        .clk(clk), .reset(reset),
        .energy_write(energy_write), .energy_index(energy_index), .energy_value(energy_value),
        .table_ready(table_ready), .table_read_address(table_read_address),
        .table_read_data(table_read_data), .table_entry_count(table_entry_count),
        .table_unlinked_sum(table_unlinked_sum), .table_unlinked_count(table_unlinked_count),
        .table_header(table_header), .event_number(24'd0),
        .table_write_enable(table_write_enable), .table_write_address(table_write_address),
        .table_write_data(table_write_data),
        .frame_write_enable(frame_write_enable), .frame_write_address(frame_write_address),
        .frame_write_data(frame_write_data), .frame_write_commit(frame_write_commit));

    reg [161:0] table3d [0:EVENTS*65-1];
    reg [240:0] sorted [0:EVENTS*65-1];
    reg [23:0]  words [0:EVENTS*72-1];
    reg         electron [0:4095];

    integer held [0:1];
    always @(posedge clk) begin
        table_read_data[161:0] <= held[0] < 0 ? 162'bx : table3d[65*held[0] + 1 + table_read_address];
        table_read_data[323:162] <= held[1] < 0 ? 162'bx : table3d[65*held[1] + 1 + table_read_address];
    end

    integer cycle = 0;
    integer errors = 0;
    integer checked = 0;
    integer commits = 0;
    integer seen = 0;
    integer ready_time [0:EVENTS-1];
    always @(posedge clk) cycle <= cycle + 1;

    always @(posedge clk) begin
        if (frame_write_enable) begin
            if (cycle != ready_time[seen / PAIRS] + LATENCY + seen % PAIRS ||
                frame_write_data !== {words[72*(seen / PAIRS) + 2*(seen % PAIRS)],
                                      words[72*(seen / PAIRS) + 2*(seen % PAIRS) + 1]}) begin
                $display("ERROR: event %0d pair %0d: got %h, model %h%h", seen / PAIRS, seen % PAIRS,
                         frame_write_data, words[72*(seen / PAIRS) + 2*(seen % PAIRS)],
                         words[72*(seen / PAIRS) + 2*(seen % PAIRS) + 1]);
                errors = errors + 1;
            end
            seen = seen + 1;
            checked = checked + 1;
        end
        if (frame_write_commit)
            commits = commits + 1;
    end

    // event e is ready 36 cycles after event e-1, on linker e % 2; before that
    // each of its entries is written once with its final S, in index order
    integer start, count, x;
    initial begin
        $readmemh({CASE, "/table3d.hex"}, table3d);
        $readmemh({CASE, "/sorted.hex"}, sorted);
        $readmemh({CASE, "/words.hex"}, words);
        $readmemh({CASE, "/electron.hex"}, electron);
        held[0] = -1;
        held[1] = -1;
        repeat (4) @(posedge clk);
        @(negedge clk) reset = 1'b0;
        for (integer t = 0; t < 4096; t = t + 1) begin
            @(negedge clk);
            table_write_enable = 1'b1;
            table_write_address = t;
            table_write_data = electron[t];
        end
        @(negedge clk) table_write_enable = 1'b0;
        start = cycle + 80;
        for (integer t = 0; t < 36 * EVENTS + 150; t = t + 1) begin
            @(negedge clk);
            energy_write = 2'b00;
            table_ready = 2'b00;
            for (integer e = 0; e < EVENTS; e = e + 1) begin
                x = e % 2;
                count = table3d[65*e][30:24];
                if (cycle >= start + 36*e - 66 && cycle < start + 36*e - 66 + count) begin
                    energy_write[x] = 1'b1;
                    energy_index[6*x +: 6] = cycle - (start + 36*e - 66);
                    energy_value[17*x +: 17] = table3d[65*e + 1 + cycle - (start + 36*e - 66)][161:145];
                end
                if (cycle == start + 36*e) begin
                    table_ready[x] = 1'b1;
                    ready_time[e] = cycle;
                    held[x] = e;
                    {table_entry_count[7*x +: 7], table_unlinked_sum[17*x +: 17], table_unlinked_count[7*x +: 7]} =
                        table3d[65*e][30:0];
                    table_header[241*x +: 241] = sorted[65*e];
                end
            end
        end
        $display("final_smoke_model: %0d events, %0d pairs checked, %0d errors", commits, checked, errors);
        if (errors == 0 && commits == EVENTS && checked == PAIRS * EVENTS)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
