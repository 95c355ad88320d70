// Requests on the image's register port, one at a time
    integer register_timeouts = 0;

    task automatic register_access(input bit write, input [31:0] address, input [31:0] data,
                                   output [31:0] read_data, output bit error);
        integer waited;
        @(negedge eth_clk);
        dut.reg_valid = 1'b1;
        dut.reg_write = write;
        dut.reg_address = address;
        dut.reg_write_data = data;
        @(negedge eth_clk);
        dut.reg_valid = 1'b0;
        waited = 0;
        while (dut.reg_done !== 1'b1 && waited < 4000) begin
            @(negedge eth_clk);
            waited = waited + 1;
        end
        if (dut.reg_done !== 1'b1) begin
            register_timeouts = register_timeouts + 1;
            read_data = 32'hx;
            error = 1'b1;
        end else begin
            read_data = dut.reg_read_data;
            error = dut.reg_error;
        end
    endtask
