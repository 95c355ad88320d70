// Register slice under random requests, resets of either side and stopped far clocks
`timescale 1ps / 1ps
module tb_register_slice;

    parameter integer FAR_HALF_PERIOD = 4167;
    parameter integer REQUESTS = 3000;
    parameter integer SEED = 1;

    integer seed = SEED;

    // clocks
    reg near_clock = 1'b0;
    always #4000 near_clock = !near_clock;

    reg far_running = 1'b1;
    reg far_clock = 1'b0;
    always begin
        #(FAR_HALF_PERIOD);
        if (far_running)
            far_clock = !far_clock;
    end

    // resets through the domain synchronizers, as in the top
    reg near_source = 1'b1;
    reg far_source = 1'b1;
    wire near_reset;
    wire far_reset;

    reset_sync near_sync (.clock(near_clock), .reset_source(near_source), .reset(near_reset));
    reset_sync far_sync (.clock(far_clock), .reset_source(far_source), .reset(far_reset));

    // slice
    reg         request_valid = 1'b0;
    reg         request_write = 1'b0;
    reg  [31:0] request_address = 32'd0;
    reg  [31:0] request_write_data = 32'd0;
    wire        request_done;
    wire [31:0] request_read_data;
    wire        request_error;
    wire        far_up;
    wire        local_valid;
    wire        local_write;
    wire [31:0] local_address;
    wire [31:0] local_write_data;
    reg         local_done = 1'b0;
    reg  [31:0] local_read_data = 32'd0;
    reg         local_error = 1'b0;
    wire        local_reset;

    register_slice dut (
        .near_clock(near_clock), .near_reset(near_reset),
        .request_valid(request_valid), .request_write(request_write),
        .request_address(request_address), .request_write_data(request_write_data),
        .request_done(request_done), .request_read_data(request_read_data),
        .request_error(request_error), .far_up(far_up),
        .far_clock(far_clock), .far_reset(far_reset),
        .local_valid(local_valid), .local_write(local_write),
        .local_address(local_address), .local_write_data(local_write_data),
        .local_done(local_done), .local_read_data(local_read_data),
        .local_error(local_error), .local_reset(local_reset)
    );

    // Local register file. Every request carries its number in the address
    // bits 31 to 16, so each execution can be told apart. A request is closed
    // by an error reply or by a near reset, and must never run after that.
    // Word 15 refuses every access with an error and still drives its
    // nonzero content, as a far block might.
    localparam [3:0] REFUSED_WORD = 4'd15;

    reg [31:0] memory [0:15];
    integer    executed [0:REQUESTS];
    time       executed_at [0:REQUESTS];
    reg [31:0] read_value [0:REQUESTS];
    integer    failures = 0;
    integer    i;
    integer    number;
    time       closed_at [0:REQUESTS];

    initial
        for (i = 0; i < 16; i = i + 1)
            memory[i] = 32'hC0DE_0000 + i;

    initial
        for (i = 0; i <= REQUESTS; i = i + 1) begin
            executed[i] = 0;
            executed_at[i] = 0;
            closed_at[i] = 0;
        end

    always @(posedge far_clock or posedge local_reset)
        if (local_reset)
            local_done <= 1'b0;
        else begin
            local_done <= 1'b0;
            if (local_valid) begin
                local_done <= 1'b1;
                number = local_address[31:16];
                executed[number] = executed[number] + 1;
                executed_at[number] = $time;
                if (closed_at[number] != 0) begin
                    $display("FAIL request %0d executed at %0t after it was closed at %0t", number, $time, closed_at[number]);
                    failures = failures + 1;
                end
                if (executed[number] > 1) begin
                    $display("FAIL request %0d executed twice at %0t", number, $time);
                    failures = failures + 1;
                end
                if (local_write && local_address[5:2] != REFUSED_WORD)
                    memory[local_address[5:2]] <= local_write_data;
                local_error <= local_address[5:2] == REFUSED_WORD;
                read_value[number] = memory[local_address[5:2]];
                local_read_data <= memory[local_address[5:2]];
            end
        end

    // disturbances
    integer ok_replies = 0;
    integer error_replies = 0;
    integer refusals = 0;
    integer lost = 0;
    integer near_resets = 0;
    integer far_resets = 0;
    integer stops = 0;
    reg     finished = 1'b0;
    integer stop_length;

    initial begin
        #100000;
        near_source = 1'b0;
        far_source = 1'b0;
        while (!finished) begin
            #($urandom(seed) % 3000000 + 200000);
            case ($urandom(seed) % 6)
                0: begin
                    near_resets = near_resets + 1;
                    near_source = 1'b1;
                    #($urandom(seed) % 60000 + 1000);
                    near_source = 1'b0;
                end
                1, 2: begin
                    far_resets = far_resets + 1;
                    far_source = 1'b1;
                    #($urandom(seed) % 60000 + 1000);
                    far_source = 1'b0;
                end
                // A stop longer than the monitor timeout resets the far
                // domain until the clock has run again for a while.
                3: begin
                    stops = stops + 1;
                    far_running = 1'b0;
                    stop_length = ($urandom(seed) % 4 == 0) ? $urandom(seed) % 4000000 + 10000 : $urandom(seed) % 900000 + 10000;
                    if (stop_length > 1000000) begin
                        #1000000;
                        far_source = 1'b1;
                        #(stop_length - 1000000);
                    end else
                        #(stop_length);
                    far_running = 1'b1;
                    if (far_source) begin
                        #500000;
                        far_source = 1'b0;
                    end
                end
                // bursts of the shortest far resets, to hit the release race
                default:
                    repeat (40) begin
                        far_resets = far_resets + 1;
                        far_source = 1'b1;
                        #1000;
                        far_source = 1'b0;
                        #($urandom(seed) % 150000 + 20000);
                    end
            endcase
        end
    end

    // A near reset drops the request in flight. The master loses it with the
    // slice, so it counts as closed at the reset.
    integer current = 0;
    reg     waiting = 1'b0;

    always @(posedge near_reset)
        if (waiting) begin
            closed_at[current] = $time;
            lost = lost + 1;
            waiting = 1'b0;
        end

    // requests
    integer gap;
    time    issued_at;
    reg     write;
    reg     refused;

    initial begin
        @(negedge near_reset);
        for (number = 1; number <= REQUESTS; number = number + 1) begin
            gap = $urandom(seed) % 8;
            repeat (gap + 1) @(posedge near_clock);
            while (near_reset)
                @(posedge near_clock);
            write = $urandom(seed) % 2;
            request_valid <= 1'b1;
            request_write <= write;
            request_address <= {number[15:0], 10'd0, 4'($urandom(seed) % 16), 2'b00};
            request_write_data <= $urandom(seed);
            current = number;
            waiting = 1'b1;
            issued_at = $time;
            @(posedge near_clock);
            request_valid <= 1'b0;
            while (waiting && !(request_done && !near_reset)) begin
                @(posedge near_clock);
                if ($time - issued_at > 20000000) begin
                    $display("FAIL request %0d hangs", number);
                    failures = failures + 1;
                    waiting = 1'b0;
                end
            end
            #1;
            if (waiting) begin
                waiting = 1'b0;
                refused = request_address[5:2] == REFUSED_WORD;
                if (request_error) begin
                    error_replies = error_replies + 1;
                    closed_at[number] = $time;
                    // Only the far side's own refusal may carry its data.
                    // An error of the slice itself returns zero.
                    if (refused && executed[number] == 1)
                        refusals = refusals + 1;
                    else if (request_read_data !== 32'd0) begin
                        $display("FAIL request %0d failed with read data %h", number, request_read_data);
                        failures = failures + 1;
                    end
                end else begin
                    ok_replies = ok_replies + 1;
                    if (refused) begin
                        $display("FAIL request %0d refused by the far side but answered ok", number);
                        failures = failures + 1;
                    end else if (executed[number] != 1) begin
                        $display("FAIL request %0d answered ok but executed %0d times", number, executed[number]);
                        failures = failures + 1;
                    end else if (!write && request_read_data !== read_value[number]) begin
                        $display("FAIL request %0d read %h, register held %h", number, request_read_data, read_value[number]);
                        failures = failures + 1;
                    end
                end
            end
        end
        finished = 1'b1;
        #2000000;
        $display("far half period %0d ps: %0d ok, %0d errors (%0d refused), %0d lost, %0d near resets, %0d far resets, %0d stops",
                 FAR_HALF_PERIOD, ok_replies, error_replies, refusals, lost, near_resets, far_resets, stops);
        if (failures == 0 && ok_replies > REQUESTS / 10 && error_replies > refusals && refusals > 0 && lost > 0)
            $display("PASS");
        else
            $display("FAIL %0d failures", failures);
        $finish;
    end

endmodule
