// Register path of the trigger path through the bus master port: tables, run control, the table check
// and failed requests
`timescale 1ns / 1ps

module trigger_registers_tb;

`include "tb_report.vh"

    localparam LAYERS = 14;

    // ------------------------------------------------------------- clocks

    reg eth_clk = 1'b0;
    reg core_clk = 1'b0;
    reg link_clk = 1'b0;
    reg tx_sclk = 1'b0;
    reg bx_clk = 1'b0;
    reg mem_clk = 1'b0;

    always #4.0 eth_clk = ~eth_clk;
    always #5.0 core_clk = ~core_clk;
    always #(600.0 / 72 / 2) tx_sclk = ~tx_sclk;
    always #12.5 bx_clk = ~bx_clk;
    always #5.1 mem_clk = ~mem_clk;
    initial begin
        #3.3;
        forever #(600.0 / 36 / 2) link_clk = ~link_clk;
    end

    // event slots, 60 core and 36 link cycles
    reg core_event_start = 1'b0;
    reg link_event_start = 1'b0;
    integer core_count = 0;
    integer link_count = 0;

    always @(posedge core_clk) begin
        core_count <= (core_count + 1) % 60;
        core_event_start <= core_count == 59;
    end

    always @(posedge link_clk) begin
        link_count <= (link_count + 1) % 36;
        link_event_start <= link_count == 35;
    end

    // ------------------------------------------------------------- resets

    reg        board_reset = 1'b1;
    reg        pll_b_locked = 1'b1;
    wire [6:0] domain_reset_request;
    wire       bx_reset, rx_reset, core_reset, link_reset, tx_reset, eth_reset, mem_reset;
    wire       rgmii_rx_reset, eth_config_reset, link_config_reset;

    top_resets resets (
        .board_reset(board_reset),
        .pll_a_locked(1'b1),
        .pll_b_locked(pll_b_locked),
        .pll_c_locked(1'b1),
        .bx_present(1'b1),
        .rx_present(1'b1),
        .domain_reset_request(domain_reset_request),
        .phy_running(1'b0),
        .bx_clk(bx_clk),
        .rx_sclk(tx_sclk),
        .core_clk(core_clk),
        .link_clk(link_clk),
        .tx_sclk(tx_sclk),
        .eth_clk(eth_clk),
        .mem_clk(mem_clk),
        .rgmii_rxc(eth_clk),
        .bx_reset(bx_reset),
        .rx_reset(rx_reset),
        .core_reset(core_reset),
        .link_reset(link_reset),
        .tx_reset(tx_reset),
        .eth_reset(eth_reset),
        .mem_reset(mem_reset),
        .rgmii_rx_reset(rgmii_rx_reset),
        .eth_config_reset(eth_config_reset),
        .link_config_reset(link_config_reset)
    );

    // ------------------------------------------------------- register bus

    reg         reg_valid = 1'b0;
    reg         reg_write = 1'b0;
    reg  [31:0] reg_address = 32'd0;
    reg  [31:0] reg_write_data = 32'd0;
    wire        reg_done;
    wire [31:0] reg_read_data;
    wire        reg_error;

    wire [5:0]      slice_valid;
    wire            slice_write;
    wire [31:0]     slice_address;
    wire [31:0]     slice_write_data;
    wire [5:0]      slice_done;
    wire [6*32-1:0] slice_read_data;
    wire [5:0]      slice_error;
    wire [5:0]      slice_up;

    wire config_state;
    wire running, checking, table_error, run_refused, output_enable;

    register_hub hub (
        .clock(eth_clk),
        .reset(eth_reset),
        .config_reset(eth_config_reset),
        .reg_valid(reg_valid),
        .reg_write(reg_write),
        .reg_address(reg_address),
        .reg_write_data(reg_write_data),
        .reg_done(reg_done),
        .reg_read_data(reg_read_data),
        .reg_error(reg_error),
        .slice_valid(slice_valid),
        .slice_write(slice_write),
        .slice_address(slice_address),
        .slice_write_data(slice_write_data),
        .slice_done(slice_done),
        .slice_read_data(slice_read_data),
        .slice_error(slice_error),
        .config_state(config_state),
        .domain_reset_request(domain_reset_request),
        .table_error(table_error),
        .checking(checking),
        .run_active(running),
        .run_refused(run_refused),
        .bx_present(1'b1),
        .phase_acquired(1'b1),
        .rx_present(1'b1),
        .pll_locked(3'b111),
        .domain_in_reset({rgmii_rx_reset, mem_reset, tx_reset, link_reset, core_reset, rx_reset, bx_reset}),
        .bx_lost(1'b0),
        .rx_lost(1'b0)
    );

    // slices in the order bx, rx, core, link, tx, mem, as in the top level
    wire [5:0]      local_valid;
    wire [5:0]      local_write;
    wire [6*32-1:0] local_address;
    wire [6*32-1:0] local_write_data;
    wire [5:0]      local_done;
    wire [6*32-1:0] local_read_data;
    wire [5:0]      local_error;
    wire [5:0]      local_reset;

    genvar domain;
    generate
        for (domain = 0; domain < 6; domain = domain + 1) begin : slice
            wire far_clock = domain == 0 ? bx_clk : domain == 1 ? tx_sclk : domain == 2 ? core_clk
                           : domain == 3 ? link_clk : domain == 4 ? tx_sclk : mem_clk;
            wire far_reset = domain == 0 ? bx_reset : domain == 1 ? rx_reset : domain == 2 ? core_reset
                           : domain == 3 ? link_reset : domain == 4 ? tx_reset : mem_reset;

            register_slice bridge (
                .near_clock(eth_clk),
                .near_reset(eth_reset),
                .request_valid(slice_valid[domain]),
                .request_write(slice_write),
                .request_address(slice_address),
                .request_write_data(slice_write_data),
                .request_done(slice_done[domain]),
                .request_read_data(slice_read_data[32*domain +: 32]),
                .request_error(slice_error[domain]),
                .far_up(slice_up[domain]),
                .far_clock(far_clock),
                .far_reset(far_reset),
                .local_valid(local_valid[domain]),
                .local_write(local_write[domain]),
                .local_address(local_address[32*domain +: 32]),
                .local_write_data(local_write_data[32*domain +: 32]),
                .local_done(local_done[domain]),
                .local_read_data(local_read_data[32*domain +: 32]),
                .local_error(local_error[domain]),
                .local_reset(local_reset[domain])
            );

            if (domain != 2 && domain != 3) begin : absent
                register_absent block (
                    .clock(far_clock),
                    .reset(local_reset[domain]),
                    .local_valid(local_valid[domain]),
                    .local_done(local_done[domain]),
                    .local_read_data(local_read_data[32*domain +: 32]),
                    .local_error(local_error[domain])
                );
            end
        end
    endgenerate

    // ----------------------------------------------- tables and the path

    wire configuration_core;
    wire configuration_link;

    sync_level configuration_core_sync (.clock(core_clk), .level_in(config_state), .level_out(configuration_core));
    sync_level configuration_link_sync (.clock(link_clk), .level_in(config_state), .level_out(configuration_link));

    wire [13:0] geometry_write_enable;
    wire [10:0] geometry_write_address;
    wire [31:0] geometry_write_data;
    wire [13:0] geometry_read_enable;
    wire [14*32-1:0] geometry_read_data;
    wire [10:0] cone_radius;
    wire [12:0] seed_threshold;
    wire        electron_write_enable;
    wire [11:0] electron_write_address;
    wire        electron_write_data;
    wire [11:0] electron_read_address;
    wire        electron_read_data;

    core_registers core_block (
        .clock(core_clk),
        .reset(local_reset[2]),
        .configuration(configuration_core),
        .local_valid(local_valid[2]),
        .local_write(local_write[2]),
        .local_address(local_address[64 +: 32]),
        .local_write_data(local_write_data[64 +: 32]),
        .local_done(local_done[2]),
        .local_read_data(local_read_data[64 +: 32]),
        .local_error(local_error[2]),
        .geometry_write_enable(geometry_write_enable),
        .geometry_write_address(geometry_write_address),
        .geometry_write_data(geometry_write_data),
        .geometry_read_enable(geometry_read_enable),
        .geometry_read_data(geometry_read_data)
    );

    link_registers link_block (
        .clock(link_clk),
        .config_reset(link_config_reset),
        .reset(local_reset[3]),
        .configuration(configuration_link),
        .local_valid(local_valid[3]),
        .local_write(local_write[3]),
        .local_address(local_address[96 +: 32]),
        .local_write_data(local_write_data[96 +: 32]),
        .local_done(local_done[3]),
        .local_read_data(local_read_data[96 +: 32]),
        .local_error(local_error[3]),
        .cone_radius(cone_radius),
        .seed_threshold(seed_threshold),
        .electron_write_enable(electron_write_enable),
        .electron_write_address(electron_write_address),
        .electron_write_data(electron_write_data),
        .electron_read_address(electron_read_address),
        .electron_read_data(electron_read_data)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    trigger_path trigger (
        .core_clk(core_clk),
        .core_reset(core_reset),
        .core_event_start(core_event_start),
        .cell_valid(14'd0),
        .cell_first(14'd0),
        .cell_slot(70'd0),
        .cell_address(126'd0),
        .cell_energy(112'd0),
        .layer_verdict(14'd0),
        .layer_flags(42'd0),
        .geometry_write_enable(geometry_write_enable),
        .geometry_write_address(geometry_write_address),
        .geometry_write_data({14{geometry_write_data}}),
        .geometry_read_enable(geometry_read_enable),
        .geometry_read_data(geometry_read_data),
        .configuration(configuration_core),
        .running(running),
        .checking(checking),
        .table_error(table_error),
        .run_refused(run_refused),
        .output_enable(output_enable),
        .link_clk(link_clk),
        .link_reset(link_reset),
        .link_event_start(link_event_start),
        .event_number(24'd0),
        .cone_radius(cone_radius),
        .seed_threshold(seed_threshold),
        .electron_write_enable(electron_write_enable),
        .electron_write_address(electron_write_address),
        .electron_write_data(electron_write_data),
        .electron_read_address(electron_read_address),
        .electron_read_data(electron_read_data),
        .frame_write_enable(),
        .frame_write_address(),
        .frame_write_data(),
        .frame_write_commit()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------ bus accesses

    integer timeouts = 0;

    task automatic access(input bit write, input [31:0] address, input [31:0] data,
                          output [31:0] read_data, output bit error);
        integer waited;
        @(negedge eth_clk);
        reg_valid = 1'b1;
        reg_write = write;
        reg_address = address;
        reg_write_data = data;
        @(negedge eth_clk);
        reg_valid = 1'b0;
        waited = 0;
        while (reg_done !== 1'b1 && waited < 2000) begin
            @(negedge eth_clk);
            waited = waited + 1;
        end
        if (reg_done !== 1'b1) begin
            timeouts = timeouts + 1;
            read_data = 32'hx;
            error = 1'b1;
        end else begin
            read_data = reg_read_data;
            error = reg_error;
        end
    endtask

    task automatic write_expect(input string name, input [31:0] address, input [31:0] data, input bit fails);
        reg [31:0] unused;
        bit error;
        access(1'b1, address, data, unused, error);
        check(name, error === fails, $sformatf("write %h to %h: error %b, expected %b", data, address, error, fails));
    endtask

    // An access in the first cycle after a far reset ends meets a slice that
    // may still see the far half down. It completes either with the value or
    // with an error and no effect, and a repeat within 1 us of the release
    // returns the value.
    task automatic first_after_release(input string name, input [31:0] address, input [31:0] mask,
                                       input [31:0] value);
        reg [31:0] data;
        bit error;
        realtime released;
        released = $realtime;
        access(1'b0, address, 32'd0, data, error);
        while (error && $realtime - released < 1000.0) begin
            #50.0;
            access(1'b0, address, 32'd0, data, error);
        end
        $display("%0.1f ns %s: answered without error %0.1f ns after the release", $realtime, name,
                 $realtime - released);
        check(name, error === 1'b0 && (data & mask) === value,
              $sformatf("read %h: %h (mask %h, expected %h), error %b", address, data, mask, value, error));
    endtask

    task automatic read_expect(input string name, input [31:0] address, input [31:0] mask, input [31:0] value,
                               input bit fails);
        reg [31:0] data;
        bit error;
        access(1'b0, address, 32'd0, data, error);
        check(name, error === fails && (fails || (data & mask) === value),
              $sformatf("read %h: %h (mask %h, expected %h), error %b, expected %b", address, data, mask, value,
                        error, fails));
    endtask

    function automatic [31:0] geometry_address(input integer layer, input integer entry, input integer word);
        geometry_address = 32'h0010_0000 + (layer << 13) + (entry << 4) + (word << 2);
    endfunction

    function automatic string request_name(input bit write, input [31:0] address);
        if (write)
            request_name = $sformatf("write %h", address);
        else
            request_name = $sformatf("read %h", address);
    endfunction

    // failed requests of every kind, the checks above included
    always @(negedge eth_clk)
        if (reg_done === 1'b1 && reg_error === 1'b1)
            check("failed requests return zero read data", reg_read_data === 32'd0,
                  $sformatf("%s: read data %h", request_name(reg_write, reg_address), reg_read_data));

    // A failure right after a good read of a nonzero word, so that data held
    // from that read would show.
    task automatic failure_expect(input string name, input [31:0] held_address, input bit write,
                                  input [31:0] address);
        reg [31:0] data;
        bit error;
        access(1'b0, held_address, 32'd0, data, error);
        check("nonzero word read before each failure", error === 1'b0 && data !== 32'd0 && !$isunknown(data),
              $sformatf("read %h: %h, error %b", held_address, data, error));
        access(write, address, 32'h5A5A_A5A4, data, error);
        check(name, error === 1'b1 && data === 32'd0,
              $sformatf("%s: error %b, read data %h", request_name(write, address), error, data));
    endtask

    task automatic failures_expect(input string name, input [31:0] held_address, input [31:0] address);
        failure_expect(name, held_address, 1'b0, address);
        failure_expect(name, held_address, 1'b1, address);
    endtask

    // run control with the configuration state kept, then released
    task automatic hold_domains(input [6:0] domains);
        write_expect("run control reads back", 32'h0000_0004, {17'd0, domains, 8'h01}, 1'b0);
        repeat (30) @(negedge eth_clk);
    endtask

    task automatic release_domains;
        write_expect("run control reads back", 32'h0000_0004, 32'h0000_0001, 1'b0);
        wait (core_reset === 1'b0 && link_reset === 1'b0 && tx_reset === 1'b0 && mem_reset === 1'b0);
        #1000.0;
    endtask

    // PLL B drops three eth_clk cycles into a read, so the core and link
    // domains enter reset while the request is in the slice.
    task automatic unlock_during_read(input [31:0] address);
        reg [31:0] data;
        bit error;
        integer waited;
        access(1'b0, address, 32'd0, data, error);
        check("nonzero word read before each failure", error === 1'b0 && data !== 32'd0 && !$isunknown(data),
              $sformatf("read %h: %h, error %b", address, data, error));
        @(negedge eth_clk);
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_address = address;
        @(negedge eth_clk);
        reg_valid = 1'b0;
        repeat (2) begin
            @(negedge eth_clk);
            check("domain entering reset during a request", reg_done === 1'b0, "request completed before the unlock");
        end
        pll_b_locked = 1'b0;
        waited = 0;
        while (reg_done !== 1'b1 && waited < 2000) begin
            @(negedge eth_clk);
            waited = waited + 1;
        end
        check("domain entering reset during a request", reg_done === 1'b1 && reg_error === 1'b1 && reg_read_data === 32'd0,
              $sformatf("read %h: done %b, error %b, read data %h", address, reg_done, reg_error, reg_read_data));
        #1000.0 pll_b_locked = 1'b1;
        wait (core_reset === 1'b0 && link_reset === 1'b0);
        #1000.0;
    endtask

    // status bits: 0 table error, 7 check in progress, 8 run active, 9 run refused
    localparam [31:0] RUN_BITS = 32'h0000_0381;

    // Polls status until the check has ended, at most 100 us.
    task automatic wait_check(output reg [31:0] status, output real took);
        bit error;
        real started;
        started = $realtime;
        status = 32'hFFFF_FFFF;
        while ((status[7] !== 1'b0 || error) && $realtime - started < 100000.0) begin
            repeat (200) @(negedge eth_clk);
            access(1'b0, 32'h0000_0008, 32'd0, status, error);
        end
        took = $realtime - started;
    endtask

    // ---------------------------------------------------------------- run

    initial begin : main
        reg [31:0] status;
        real took;
        declare("identifier");
        declare("run control reads back");
        declare("status in the configuration state");
        declare("geometry write in the configuration state");
        declare("geometry write to a missing layer or word fails");
        declare("geometry reads back");
        declare("electron table reads back");
        declare("settings read back");
        declare("check in progress shown");
        declare("bad table refuses the run");
        declare("refusal leaves run control bit 0 clear");
        declare("table writes refused outside the configuration state");
        declare("run control write by value starts no check");
        declare("good table starts the run");
        declare("outputs enabled after the run starts");
        declare("core reset during the check restarts it");
        declare("first access after a reset");
        declare("failed requests return zero read data");
        declare("nonzero word read before each failure");
        declare("read-only register written");
        declare("unmapped or misaligned address");
        declare("unit not built");
        declare("geometry address outside the tables");
        declare("electron table address out of range");
        declare("domain in reset");
        declare("domain entering reset during a request");
        declare("table access outside the configuration state");

        #100.0 board_reset = 1'b0;
        wait (eth_reset === 1'b0 && core_reset === 1'b0 && link_reset === 1'b0);
        repeat (20) @(negedge eth_clk);

        // configuration state after the board reset
        read_expect("identifier", 32'h0000_0000, 32'hFFFF_FFFF, 32'h4341_4C4F, 1'b0);
        read_expect("run control reads back", 32'h0000_0004, 32'h0000_7F01, 32'h0000_0001, 1'b0);
        read_expect("status in the configuration state", 32'h0000_0008, RUN_BITS, 32'd0, 1'b0);

        // tables: layer 3 cell 5 names cell 4 as its neighbor 0, which breaks
        // both rules of the check
        write_expect("geometry write in the configuration state", geometry_address(3, 5, 0),
                     {20'd0, 1'b1, 9'd4}, 1'b0);
        write_expect("geometry write in the configuration state", geometry_address(13, 511, 2), 32'h000F_FFFF, 1'b0);
        write_expect("geometry write to a missing layer or word fails", geometry_address(14, 0, 0), 32'd0, 1'b1);
        write_expect("geometry write to a missing layer or word fails", geometry_address(2, 0, 3), 32'd0, 1'b1);
        read_expect("geometry reads back", geometry_address(3, 5, 0), 32'h3FFF_FFFF, {20'd0, 1'b1, 9'd4}, 1'b0);
        read_expect("geometry reads back", geometry_address(13, 511, 2), 32'h000F_FFFF, 32'h000F_FFFF, 1'b0);
        write_expect("electron table reads back", 32'h0020_0000 + 4 * 7, 32'd1, 1'b0);
        write_expect("electron table reads back", 32'h0020_0000 + 4 * 4095, 32'd1, 1'b0);
        read_expect("electron table reads back", 32'h0020_0000 + 4 * 7, 32'd1, 32'd1, 1'b0);
        read_expect("electron table reads back", 32'h0020_0000 + 4 * 8, 32'd1, 32'd0, 1'b0);
        read_expect("electron table reads back", 32'h0020_0000 + 4 * 4095, 32'd1, 32'd1, 1'b0);
        write_expect("settings read back", 32'h0000_0010, 32'd300, 1'b0);
        write_expect("settings read back", 32'h0000_0014, 32'd40, 1'b0);
        read_expect("settings read back", 32'h0000_0010, 32'h0000_07FF, 32'd300, 1'b0);
        read_expect("settings read back", 32'h0000_0014, 32'h0000_1FFF, 32'd40, 1'b0);

        // failed requests in the configuration state
        failure_expect("read-only register written", 32'h0000_0000, 1'b1, 32'h0000_0000);
        failure_expect("read-only register written", 32'h0000_0008, 1'b1, 32'h0000_0008);
        failure_expect("read-only register written", 32'h0000_0000, 1'b1, 32'h0000_0020);
        failure_expect("read-only register written", 32'h0000_0000, 1'b1, 32'h0000_0024);
        failure_expect("read-only register written", 32'h0000_0028, 1'b1, 32'h0000_0028);
        failures_expect("unmapped or misaligned address", 32'h0000_0000, 32'h0000_0018);
        failures_expect("unmapped or misaligned address", 32'h0000_0000, 32'h0000_001C);
        failures_expect("unmapped or misaligned address", 32'h0000_0008, 32'h0000_0030);
        failures_expect("unmapped or misaligned address", 32'h0000_0008, 32'h0000_00FC);
        failures_expect("unmapped or misaligned address", 32'h0000_0000, 32'h0100_0000);
        failures_expect("unmapped or misaligned address", 32'h0000_0000, 32'hFFFF_FFFC);
        failures_expect("unmapped or misaligned address", 32'h0000_0000, 32'h0000_0002);
        failures_expect("unmapped or misaligned address", 32'h0000_0004, 32'h0000_0005);
        failures_expect("unmapped or misaligned address", geometry_address(13, 511, 2), geometry_address(13, 511, 2) + 2);
        failures_expect("unmapped or misaligned address", 32'h0000_0010, 32'h0020_0001);
        failures_expect("unit not built", 32'h0000_0000, 32'h0040_0000);
        failures_expect("unit not built", 32'h0000_0000, 32'h007F_FFFC);
        failures_expect("unit not built", 32'h0000_0000, 32'h0080_0000);
        failures_expect("unit not built", 32'h0000_0000, 32'h00FF_FFFC);
        failures_expect("geometry address outside the tables", geometry_address(13, 511, 2), geometry_address(14, 0, 0));
        failures_expect("geometry address outside the tables", geometry_address(13, 511, 2), geometry_address(15, 511, 2));
        failures_expect("geometry address outside the tables", geometry_address(13, 511, 2), geometry_address(2, 0, 3));
        failures_expect("geometry address outside the tables", geometry_address(13, 511, 2), geometry_address(13, 511, 3));
        failures_expect("geometry address outside the tables", geometry_address(13, 511, 2), 32'h0012_0000);
        failures_expect("geometry address outside the tables", geometry_address(13, 511, 2), 32'h001F_FFFC);
        failures_expect("electron table address out of range", 32'h0020_0000 + 4 * 4095, 32'h0020_4000);
        failures_expect("electron table address out of range", 32'h0000_0010, 32'h002F_FFFC);

        // each far domain held in reset alone, then PLL B lost in mid-request
        hold_domains(7'b0000100);
        failures_expect("domain in reset", 32'h0000_0010, geometry_address(13, 511, 2));
        release_domains;
        hold_domains(7'b0001000);
        failures_expect("domain in reset", 32'h0000_0000, 32'h0000_0010);
        failures_expect("domain in reset", 32'h0000_0000, 32'h0020_0000 + 4 * 4095);
        release_domains;
        hold_domains(7'b0110000);
        failures_expect("domain in reset", 32'h0000_0000, 32'h0040_0000);
        failures_expect("domain in reset", 32'h0000_0000, 32'h0080_0000);
        release_domains;
        unlock_during_read(geometry_address(13, 511, 2));
        unlock_during_read(32'h0020_0000 + 4 * 4095);

        // leave the configuration state: the check runs and refuses
        write_expect("run control reads back", 32'h0000_0004, 32'd0, 1'b0);
        repeat (50) @(negedge eth_clk);
        read_expect("check in progress shown", 32'h0000_0008, RUN_BITS, 32'h0000_0080, 1'b0);
        wait_check(status, took);
        $display("bad table: check took %0.1f us, status %h", took / 1000.0, status);
        check("bad table refuses the run", (status & RUN_BITS) == 32'h0000_0201,
              $sformatf("status %h", status));
        read_expect("refusal leaves run control bit 0 clear", 32'h0000_0004, 32'h0000_0001, 32'd0, 1'b0);
        write_expect("table writes refused outside the configuration state", geometry_address(3, 5, 0), 32'd0, 1'b1);
        write_expect("table writes refused outside the configuration state", 32'h0020_0000 + 4 * 8, 32'd1, 1'b1);
        failure_expect("table access outside the configuration state", 32'h0000_0000, 1'b0, geometry_address(13, 511, 2));
        failure_expect("table access outside the configuration state", 32'h0020_0000 + 4 * 7, 1'b1,
                       geometry_address(13, 511, 2));
        failure_expect("table access outside the configuration state", 32'h0020_0000 + 4 * 7, 1'b1,
                       32'h0020_0000 + 4 * 8);
        read_expect("electron table reads back", 32'h0020_0000 + 4 * 7, 32'd1, 32'd1, 1'b0);

        // A write by value that holds the mem domain in reset and releases
        // it again keeps bit 0 clear, so no check starts and the flags stay.
        write_expect("run control write by value starts no check", 32'h0000_0004, 32'h0000_2000, 1'b0);
        repeat (50) @(negedge eth_clk);
        write_expect("run control write by value starts no check", 32'h0000_0004, 32'h0000_0000, 1'b0);
        repeat (50) @(negedge eth_clk);
        read_expect("run control write by value starts no check", 32'h0000_0008, RUN_BITS, 32'h0000_0201, 1'b0);

        // back to configuration, fix the table, and run
        write_expect("run control reads back", 32'h0000_0004, 32'd1, 1'b0);
        repeat (20) @(negedge eth_clk);
        read_expect("status in the configuration state", 32'h0000_0008, 32'h0000_0380, 32'd0, 1'b0);
        write_expect("geometry write in the configuration state", geometry_address(3, 5, 0), 32'd0, 1'b0);
        write_expect("run control reads back", 32'h0000_0004, 32'd0, 1'b0);
        wait_check(status, took);
        $display("good table: check took %0.1f us, status %h", took / 1000.0, status);
        check("good table starts the run", (status & RUN_BITS) == 32'h0000_0100, $sformatf("status %h", status));
        repeat (6) @(posedge core_event_start);
        check("outputs enabled after the run starts", output_enable === 1'b1, "output enable low");

        // Core reset by run control 10 us into a new check. The core domain
        // has nothing to read, so the access right after its release goes to
        // the link domain.
        write_expect("run control reads back", 32'h0000_0004, 32'd1, 1'b0);
        repeat (20) @(negedge eth_clk);
        write_expect("run control reads back", 32'h0000_0004, 32'd0, 1'b0);
        #10000.0;
        write_expect("core reset during the check restarts it", 32'h0000_0004, 32'h0000_0400, 1'b0);
        repeat (30) @(negedge eth_clk);
        read_expect("core reset during the check restarts it", 32'h0000_0008, 32'h0004_0380, 32'h0004_0080, 1'b0);
        write_expect("first access after a reset", geometry_address(0, 0, 0), 32'd0, 1'b1);
        write_expect("core reset during the check restarts it", 32'h0000_0004, 32'h0000_0000, 1'b0);
        wait (core_reset === 1'b0);
        read_expect("first access after a reset", 32'h0020_0000 + 4 * 4095, 32'd1,
                    32'd1, 1'b0);
        wait_check(status, took);
        $display("core reset in the check: the check ended %0.1f us after the release, status %h", took / 1000.0,
                 status);
        check("core reset during the check restarts it", (status & RUN_BITS) == 32'h0000_0100 && took > 30000.0,
              $sformatf("status %h, %0.1f us", status, took / 1000.0));

        // the same for a link reset, which the check does not depend on
        write_expect("first access after a reset", 32'h0000_0004, 32'h0000_0800, 1'b0);
        repeat (30) @(negedge eth_clk);
        read_expect("first access after a reset", 32'h0000_0010, 32'd0, 32'd0, 1'b1);
        write_expect("first access after a reset", 32'h0000_0004, 32'h0000_0000, 1'b0);
        wait (link_reset === 1'b0);
        first_after_release("first access after a reset", 32'h0000_0010, 32'h0000_07FF, 32'd300);

        check("bus answers every request", timeouts == 0, $sformatf("%0d requests timed out", timeouts));
        report;
        $finish;
    end

    initial begin
        #400000.0;
        check("simulation ends in time", 1'b0, "time-out at 400 us");
        report;
        $finish;
    end

endmodule
