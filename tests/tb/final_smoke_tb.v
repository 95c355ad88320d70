// Finalize smoke test: linker streams and tables replayed, frame pairs compared
`timescale 1ns / 1ps
module final_smoke_tb;

    parameter EVENTS = 40;
    parameter VECTORS = "build/sortfinal/final_smoke";

    localparam LATENCY = 11;
    localparam PAIRS = 29;
    localparam UPDATES = 64;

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
    reg  [23:0]  event_number = 0;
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
        .table_header(table_header), .event_number(event_number),
        .table_write_enable(table_write_enable), .table_write_address(table_write_address),
        .table_write_data(table_write_data),
        .frame_write_enable(frame_write_enable), .frame_write_address(frame_write_address),
        .frame_write_data(frame_write_data), .frame_write_commit(frame_write_commit));

    reg [295:0] event_line [0:EVENTS*65-1];
    reg [23:0]  update_line [0:EVENTS*UPDATES-1];
    reg         electron [0:4095];
    reg [47:0]  expect_pair [0:EVENTS*PAIRS-1];

    // finished tables held by each linker
    integer     held_event [0:1];
    always @(posedge clk) begin
        table_read_data[161:0] <= held_event[0] < 0 ? 162'bx : event_line[65*held_event[0] + 1 + table_read_address];
        table_read_data[323:162] <= held_event[1] < 0 ? 162'bx : event_line[65*held_event[1] + 1 + table_read_address];
    end

    integer cycle = 0;
    integer errors = 0;
    integer pairs_checked = 0;
    integer commits = 0;
    integer ready_time [0:EVENTS-1];
    integer n, p, x;
    always @(posedge clk) cycle <= cycle + 1;

    // output monitor: pair p of event n in cycle T + LATENCY + p
    integer writes_seen = 0;
    always @(posedge clk) begin
        if (frame_write_enable) begin
            n = writes_seen / PAIRS;
            p = writes_seen % PAIRS;
            if (n >= EVENTS || cycle != ready_time[n] + LATENCY + p) begin
                $display("ERROR: pair write at cycle %0d out of schedule", cycle);
                errors = errors + 1;
            end else if (frame_write_address !== {n[0], 6'(p)} || frame_write_data !== expect_pair[PAIRS*n + p]) begin
                $display("ERROR: event %0d pair %0d: got %h @%h, want %h", n, p, frame_write_data,
                         frame_write_address, expect_pair[PAIRS*n + p]);
                errors = errors + 1;
            end
            writes_seen = writes_seen + 1;
            pairs_checked = pairs_checked + 1;
        end
        if (frame_write_commit) begin
            n = commits;
            if (n >= EVENTS || cycle != ready_time[n] + LATENCY + PAIRS || writes_seen != PAIRS * (n + 1)) begin
                $display("ERROR: commit %0d at cycle %0d", n, cycle);
                errors = errors + 1;
            end
            commits = commits + 1;
        end
    end

    // stimulus: event n is ready 36 cycles after event n-1, on linker n % 2,
    // its energy writes come in the 64 cycles ending three cycles before
    integer t, start, e, line;
    initial begin
        $readmemh({VECTORS, "/events.hex"}, event_line);
        $readmemh({VECTORS, "/updates.hex"}, update_line);
        $readmemh({VECTORS, "/electron.hex"}, electron);
        $readmemh({VECTORS, "/expect.hex"}, expect_pair);
        held_event[0] = -1;
        held_event[1] = -1;
        repeat (4) @(posedge clk);
        @(negedge clk) reset = 1'b0;
        for (t = 0; t < 4096; t = t + 1) begin
            @(negedge clk);
            table_write_enable = 1'b1;
            table_write_address = t;
            table_write_data = electron[t];
        end
        @(negedge clk) table_write_enable = 1'b0;
        start = cycle + 80;
        for (t = 0; t < 36 * EVENTS + 150; t = t + 1) begin
            @(negedge clk);
            energy_write = 2'b00;
            table_ready = 2'b00;
            for (e = 0; e < EVENTS; e = e + 1) begin
                // energy writes of event e
                if (cycle >= start + 36*e - 66 && cycle <= start + 36*e - 3) begin
                    x = e % 2;
                    line = update_line[UPDATES*e + cycle - (start + 36*e - 66)];
                    energy_write[x] = line[23];
                    energy_index[6*x +: 6] = line[22:17];
                    energy_value[17*x +: 17] = line[16:0];
                end
                if (cycle == start + 36*e) begin
                    x = e % 2;
                    table_ready[x] = 1'b1;
                    ready_time[e] = cycle;
                    held_event[x] = e;
                    {table_entry_count[7*x +: 7], table_unlinked_sum[17*x +: 17], table_unlinked_count[7*x +: 7],
                     event_number, table_header[241*x +: 241]} = event_line[65*e];
                end
            end
        end
        if (commits != EVENTS) begin
            $display("ERROR: %0d commits, %0d events", commits, EVENTS);
            errors = errors + 1;
        end
        $display("final_smoke: %0d events, %0d pairs checked, %0d errors", commits, pairs_checked, errors);
        if (errors == 0 && pairs_checked == PAIRS * EVENTS)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
