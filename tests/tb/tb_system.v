// Whole image from its pins: output frames against the model, latency per event
`timescale 1ns/1ps

module tb_system;

    `include "tb_report.vh"

    localparam integer PAIRS = 28;
    localparam integer LAYERS = 14;
    localparam integer CELLS = 512;
    localparam integer MAX_EVENTS = 2048;
    localparam real OUTPUT_DELAY = 16.0;
    localparam real TIME_LIMIT = 3000.0;
    localparam real EVENT_NS = 600.0;
    localparam real BIT = 25.0 / 12.0;

    // Pins
    wire [PAIRS-1:0] rx_data;
    wire rx_clk_in, bunch_clock;
    link_driver #(.MAX_EVENTS(MAX_EVENTS)) driver (.data(rx_data), .clock(rx_clk_in), .bunch_clock(bunch_clock));

    reg osc_125 = 1'b0;
    reg board_reset_n = 1'b0;
    reg rgmii_rxc = 1'b0;
    wire [5:0] tx_data;
    wire tx_clk_out;
    wire [3:0] led;
    wire rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
    wire [3:0] rgmii_txd;
    wire mdio;
    wire sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0] sdram_ba, sdram_dqm;
    wire [12:0] sdram_a;
    wire [15:0] sdram_dq;

    chickweed_top dut (
        .rx_data(rx_data), .rx_clk_in(rx_clk_in), .bx_clk_in(bunch_clock),
        .tx_data(tx_data), .tx_clk_out(tx_clk_out),
        .osc_125(osc_125), .board_reset_n(board_reset_n), .led(led),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'd0),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm)
    );

    initial forever #4.0 osc_125 = ~osc_125;
    initial begin
        #1.3;
        forever #4.0 rgmii_rxc = ~rgmii_rxc;
    end
    initial #100.0 board_reset_n = 1'b1;

    wire eth_clk = dut.eth_clk;

    integer i;
    integer pll_lock_ns = 20000;

    // Run settings
    string case_folder;
    integer events_wanted = 64;
    integer bunch_loss_after = -1;
    real bunch_loss_ns = 2000.0;
    integer pll_b_unlock_after = -1;
    real pll_b_unlock_ns = 500.0;
    integer register_offset = 0;
    integer flip_event = -1;
    integer flip_bit = 0;
    integer run_limit_us = 4000;
    integer received_bit = -1;
    integer latency_step = 0;
    integer lost_frame = -1;
    reg [31:0] identifier = 32'h4341_4C4F;
    integer radius_plant = -1;
    integer dead_pair = -1;
    string geometry_override = "";
    bit stay_in_configuration;
    bit dead_bunch;
    reg [31:0] control_address = 32'h0000_0004;
    bit idle_from_start;
    bit outside_window;
    bit no_wait;
    bit phase_kept;
    integer failed_layer = -1;
    integer failed_after = 1;
    bit failed_random;
    bit hold_configuration;
    real candidate_bx_reset_ns = -1.0;
    real candidate_bx_reset_hold_ns = 100.0;
    real candidate_bunch_loss_ns = -1.0;
    reg settings_read = 1'b0;

    task read_settings;
        begin
            if (!$value$plusargs("case=%s", case_folder))
                case_folder = "build/tb/system/cases/ci";
            if ($value$plusargs("events=%d", events_wanted)) ;
            if ($value$plusargs("bunch_loss_after=%d", bunch_loss_after)) ;
            if ($value$plusargs("bunch_loss_ns=%f", bunch_loss_ns)) ;
            if ($value$plusargs("pll_b_unlock_after=%d", pll_b_unlock_after)) ;
            if ($value$plusargs("pll_b_unlock_ns=%f", pll_b_unlock_ns)) ;
            if ($value$plusargs("run_limit_us=%d", run_limit_us)) ;
            phase_kept = $test$plusargs("phase_kept");
            if ($value$plusargs("layer_fail=%d", failed_layer)) ;
            if ($value$plusargs("layer_fail_after=%d", failed_after)) ;
            failed_random = $test$plusargs("layer_fail_random");
            if ($value$plusargs("crc_burst_layers=%h", crc_burst_layers)) ;
            if ($value$plusargs("crc_burst_events=%d", crc_burst_events)) ;
            hold_configuration = $test$plusargs("hold_configuration");
            if ($value$plusargs("candidate_bx_reset_ns=%f", candidate_bx_reset_ns)) ;
            if ($value$plusargs("candidate_bx_reset_hold_ns=%f", candidate_bx_reset_hold_ns)) ;
            if ($value$plusargs("candidate_bunch_loss_ns=%f", candidate_bunch_loss_ns)) ;

            // planted faults, to see the checks fail
            if ($value$plusargs("plant_register_offset=%d", register_offset)) ;
            if ($value$plusargs("plant_flip_event=%d", flip_event)) ;
            if ($value$plusargs("plant_flip_bit=%d", flip_bit)) ;
            if ($value$plusargs("plant_received_bit=%d", received_bit)) ;
            if ($value$plusargs("plant_latency_step=%d", latency_step)) ;
            if ($value$plusargs("plant_lost_frame=%d", lost_frame)) ;
            if ($value$plusargs("plant_identifier=%h", identifier)) ;
            if ($value$plusargs("plant_radius=%d", radius_plant)) ;
            if ($value$plusargs("plant_dead_pair=%d", dead_pair)) ;
            if ($value$plusargs("geometry=%s", geometry_override)) ;
            if ($value$plusargs("plant_control_address=%h", control_address)) ;
            stay_in_configuration = $test$plusargs("plant_stay_in_configuration");
            dead_bunch = $test$plusargs("plant_dead_bunch");
            idle_from_start = $test$plusargs("plant_idle_from_start");
            outside_window = $test$plusargs("outside_register_window");
            no_wait = $test$plusargs("plant_no_wait");
            settings_read = 1'b1;
        end
    endtask

    // ---------------------------------------------------------------- case

    reg [1727:0] expected_frames [0:MAX_EVENTS-1];
    reg [79:0] geometry [0:LAYERS*CELLS-1];
    reg [3:0] electron [0:4095];
    reg [79:0] geometry_layer [0:CELLS-1];
    string geometry_folder;
    string electron_file;
    integer cone_radius = -1;
    integer seed_threshold = -1;
    integer case_events = 0;
    integer tables_opened = 0;

    task read_config;
        integer file, fields;
        string line, name, value;
        begin
            geometry_folder = "";
            electron_file = "";
            file = $fopen({case_folder, "/config.txt"}, "r");
            if (file == 0)
                $display("cannot open %s/config.txt", case_folder);
            else begin
                while (!$feof(file)) begin
                    line = "";
                    fields = $fgets(line, file);
                    name = "";
                    value = "";
                    fields = $sscanf(line, "%s %s", name, value);
                    if (name == "cone_radius")
                        fields = $sscanf(value, "%d", cone_radius);
                    else if (name == "seed_threshold")
                        fields = $sscanf(value, "%d", seed_threshold);
                    else if (name == "geometry")
                        geometry_folder = value;
                    else if (name == "electron")
                        electron_file = value;
                    else if (name == "calibration_events")
                        fields = $sscanf(value, "%d", calibration_events);
                    else if (name == "false_marker_layers")
                        false_marker_list = value;
                end
                $fclose(file);
            end
        end
    endtask

    task read_case;
        integer i, l, file;
        string name;
        begin
            read_config();
            driver.load(case_folder);
            case_events = driver.event_count;
            for (i = 0; i < MAX_EVENTS; i = i + 1)
                expected_frames[i] = 0;
            $readmemh({case_folder, "/frames.hex"}, expected_frames);
            for (i = 0; i < MAX_EVENTS; i = i + 1)
                if (i == flip_event || flip_event == -2)
                    expected_frames[i][1727 - flip_bit] = ~expected_frames[i][1727 - flip_bit];

            if (geometry_override != "")
                geometry_folder = geometry_override;
            for (i = 0; i < LAYERS * CELLS; i = i + 1)
                geometry[i] = 80'hx;
            for (l = 0; l < LAYERS; l = l + 1) begin
                name = $sformatf("%s/layer_%02d.hex", geometry_folder, l);
                file = $fopen(name, "r");
                if (file != 0) begin
                    $fclose(file);
                    tables_opened = tables_opened + 1;
                    for (i = 0; i < CELLS; i = i + 1)
                        geometry_layer[i] = 80'hx;
                    $readmemh(name, geometry_layer);
                    for (i = 0; i < CELLS; i = i + 1)
                        geometry[l * CELLS + i] = geometry_layer[i];
                end
            end
            for (i = 0; i < 4096; i = i + 1)
                electron[i] = 4'hx;
            file = $fopen({case_folder, "/", electron_file}, "r");
            if (file != 0) begin
                $fclose(file);
                tables_opened = tables_opened + 1;
                $readmemh({case_folder, "/", electron_file}, electron);
            end
            $display("case %s: %0d events, cone radius %0d, seed threshold %0d, geometry %s, electron %s",
                     case_folder, case_events, cone_radius, seed_threshold, geometry_folder, electron_file);
        end
    endtask

    function bit case_complete;
        integer i;
        begin
            // A two-state simulator reads an entry never loaded as 0 and not
            // X, so the files opened tell a missing table.
            case_complete = case_events > 0 && cone_radius >= 0 && seed_threshold >= 0 && tables_opened == LAYERS + 1;
            for (i = 0; i < LAYERS * CELLS; i = i + 1)
                if (^geometry[i] === 1'bx)
                    case_complete = 1'b0;
            for (i = 0; i < 4096; i = i + 1)
                if (^electron[i] === 1'bx)
                    case_complete = 1'b0;
            for (i = 0; i < case_events; i = i + 1)
                if (expected_frames[i][1727 - 1696 -: 16] != 16'hC5A3)
                    case_complete = 1'b0;
        end
    endfunction

    // ------------------------------------------------------- register bus

    // One request at a time, driven and sampled on the falling edge of
    // eth_clk, so the port sees stable fields at its rising edge.
    `include "register_port.vh"

    task register_write(input [31:0] address, input [31:0] data, output bit error);
        reg [31:0] unused;
        register_access(1'b1, address, data, unused, error);
    endtask

    task register_read(input [31:0] address, output [31:0] data, output bit error);
        register_access(1'b0, address, 32'd0, data, error);
    endtask

    function [31:0] geometry_address(input integer l, input integer cell_index, input integer word);
        geometry_address = 32'h0010_0000 + (l << 13) + (cell_index << 4) + (word << 2);
    endfunction

    function [31:0] geometry_word(input [79:0] entry, input integer word);
        case (word)
            0: geometry_word = {2'd0, entry[49:20]};
            1: geometry_word = {2'd0, entry[79:50]};
            default: geometry_word = {12'd0, entry[19:0]};
        endcase
    endfunction

    // ------------------------------------------------------- configuration

    real config_done_time = -1.0;
    integer latency_register = -1;
    integer phase_case_register = -1;
    integer table_errors = 0;

    task configure;
        reg [31:0] data;
        bit error;
        integer l, c, w, i, bad;
        begin
            // eth_clk comes from PLL C, which locks after the lock time
            wait (dut.eth_reset === 1'b0);
            repeat (16) @(negedge eth_clk);
            register_read(32'h0000_0000, data, error);
            check("register bus answers", !error && data == identifier,
                  $sformatf("identifier %h error %b", data, error));
            register_read(32'h0000_0004, data, error);
            check("register bus answers", !error && data[0] == 1'b1,
                  $sformatf("run control %h error %b, configuration state expected", data, error));

            // The tables live in core_clk and link_clk, which come out of
            // reset only after PLL B has locked.
            data = 32'hFFFF_FFFF;
            while ((data[5] !== 1'b1 || data[19:18] !== 2'b00) && $realtime < 200000.0 && !no_wait) begin
                register_read(32'h0000_0008, data, error);
                repeat (100) @(negedge eth_clk);
            end
            $display("%0.1f ns: status %h", $realtime, data);

            // tables, with every write answered
            $display("%0.1f ns: loading the geometry and electron tables", $realtime);
            for (l = 0; l < LAYERS; l = l + 1) begin
                if (l > 0)
                    $display("%0.1f ns: geometry of layer %0d loaded", $realtime, l - 1);
                for (c = 0; c < CELLS; c = c + 1)
                    for (w = 0; w < 3 && register_timeouts < 8; w = w + 1) begin
                        register_write(geometry_address(l, c, w), geometry_word(geometry[l * CELLS + c], w), error);
                        if (error) begin
                            if (table_errors < 4)
                                $display("geometry write layer %0d cell %0d word %0d failed", l, c, w);
                            table_errors = table_errors + 1;
                        end
                    end
            end
            for (i = 0; i < 4096 && register_timeouts < 8; i = i + 1) begin
                register_write(32'h0020_0000 + 4 * i, {31'd0, electron[i][0]}, error);
                if (error) begin
                    if (table_errors < 4)
                        $display("electron table write %0d failed", i);
                    table_errors = table_errors + 1;
                end
            end
            check("tables loaded without error", table_errors == 0,
                  $sformatf("%0d of %0d table writes failed, %0d never completed", table_errors,
                            LAYERS * CELLS * 3 + 4096, register_timeouts));
            $display("%0.1f ns: tables loaded", $realtime);

            // read back a spread of entries
            bad = 0;
            for (l = 0; l < LAYERS; l = l + 1)
                for (c = l; c < CELLS; c = c + 97)
                    for (w = 0; w < 3; w = w + 1) begin
                        register_read(geometry_address(l, c, w), data, error);
                        if (error || data != geometry_word(geometry[l * CELLS + c], w)) begin
                            if (bad < 4)
                                $display("geometry layer %0d cell %0d word %0d read %h error %b, written %h", l, c, w,
                                         data, error, geometry_word(geometry[l * CELLS + c], w));
                            bad = bad + 1;
                        end
                    end
            for (i = 5; i < 4096; i = i + 331) begin
                register_read(32'h0020_0000 + 4 * i, data, error);
                if (error || data != {31'd0, electron[i][0]}) begin
                    if (bad < 8)
                        $display("electron entry %0d read %h error %b, written %h", i, data, error, electron[i][0]);
                    bad = bad + 1;
                end
            end
            check("tables read back", bad == 0, $sformatf("%0d entries read back wrong or with an error", bad));

            // settings
            register_write(32'h0000_0010, radius_plant >= 0 ? radius_plant : cone_radius, error);
            bad = error;
            register_write(32'h0000_0014, seed_threshold, error);
            bad = bad + error;
            register_read(32'h0000_0010, data, error);
            bad = bad + (error || data != cone_radius);
            register_read(32'h0000_0014, data, error);
            bad = bad + (error || data != seed_threshold);
            check("cone radius and seed threshold set", bad == 0,
                  $sformatf("%0d of 4 accesses failed or read back wrong", bad));

            if (!hold_configuration)
                leave_configuration();
        end
    endtask

    task leave_configuration;
        bit error;
        begin
            register_write(control_address, {31'd0, stay_in_configuration}, error);
            check("configuration state left", !error, "run control write failed");
            config_done_time = $realtime;
            $display("%0.1f ns: configuration state left", $realtime);
        end
    endtask

    // The table check takes 36 us, after which the run must still be on
    // and the table flag clear.
    task check_run_started;
        reg [31:0] control, status;
        bit error, control_error;
        begin
            #40000.0;
            register_read(32'h0000_0004, control, control_error);
            register_read(32'h0000_0008, status, error);
            check("table accepted", !error && !control_error && status[0] == 1'b0 && control[0] == 1'b0,
                  $sformatf("run control %h status %h, error %b %b", control, status, control_error, error));
            register_write(geometry_address(0, 0, 0), geometry_word(geometry[0], 0), error);
            check("table write refused outside the configuration state", error === 1'b1,
                  "a geometry write completed without an error");
        end
    endtask

    // Latency and phase case registers, read after each acquisition
    task read_timing_registers;
        reg [31:0] data;
        bit error, latency_error;
        begin
            register_read(32'h0000_000C, data, latency_error);
            latency_register = latency_error ? -1 : data;
            register_read(32'h0000_002C, data, error);
            phase_case_register = error ? -1 : data;
            check("latency register read", !latency_error && latency_register > 0,
                  $sformatf("latency register %0d error %b", latency_register, latency_error));
            $display("%0.1f ns: latency register %0d, phase case %b", $realtime, latency_register,
                     phase_case_register[3:0]);
        end
    endtask

    // ----------------------------------------------------- bunch crossings

    // Rising edges of the bunch clock at its pin. Crossings are counted on
    // the driver's grid of rising edges at multiples of 25 ns, so that an
    // edge missing in a gap still counts.
    localparam integer EDGE_HISTORY = 4096;
    real edge_time [0:EDGE_HISTORY-1];
    integer edge_count = 0;

    always @(posedge bunch_clock) begin
        edge_time[edge_count % EDGE_HISTORY] = $realtime;
        edge_count = edge_count + 1;
    end

    function integer crossing_index(input real t);
        crossing_index = $rtoi($floor(t / 25.0));
    endfunction

    function real crossing_phase(input real t);
        crossing_phase = t - 25.0 * crossing_index(t);
    endfunction

    // ------------------------------------------------------------- frames

    // Fields of the output frame, for naming the first difference
    function string field_at(input integer b);
        integer w, r;
        string part;
        begin
            if (b < 1024) begin
                w = b / 64;
                r = b % 64;
                if (r < 17)
                    part = "energy";
                else if (r < 27)
                    part = "u";
                else if (r < 37)
                    part = "v";
                else if (r < 45)
                    part = "width_u";
                else if (r < 53)
                    part = "width_v";
                else if (r < 61)
                    part = "em";
                else if (r < 62)
                    part = "electron bit";
                else
                    part = "zero bits";
                field_at = {$sformatf("cluster %0d ", w), part};
            end else if (b < 1206)
                field_at = $sformatf("layer %0d sum", (b - 1024) / 13);
            else if (b < 1222)
                field_at = "EM sum";
            else if (b < 1238)
                field_at = "hadronic sum";
            else if (b < 1255)
                field_at = "total sum";
            else if (b < 1272)
                field_at = "unlinked sum";
            else if (b < 1281)
                field_at = "2D cluster count";
            else if (b < 1288)
                field_at = "3D cluster count";
            else if (b < 1295)
                field_at = "unlinked count";
            else if (b < 1296)
                field_at = "2D overflow";
            else if (b < 1297)
                field_at = "3D overflow";
            else if (b < 1325)
                field_at = $sformatf("pair %0d alignment flag", b - 1297);
            else if (b < 1339)
                field_at = $sformatf("layer %0d CRC flag", b - 1325);
            else if (b < 1363)
                field_at = "event number";
            else if (b < 1696)
                field_at = "zero field";
            else if (b < 1712)
                field_at = "frame marker";
            else
                field_at = "frame CRC";
        end
    endfunction

    function integer field_first(input integer b);
        integer f;
        begin
            f = b;
            while (f > 0 && field_at(f - 1) == field_at(b))
                f = f - 1;
            field_first = f;
        end
    endfunction

    function string first_difference(input [1727:0] received, input [1727:0] expected);
        integer b, f, last, differing;
        begin
            first_difference = "";
            differing = 0;
            for (b = 0; b < 1728; b = b + 1)
                if (received[1727 - b] !== expected[1727 - b])
                    differing = differing + 1;
            for (b = 0; b < 1728 && first_difference == ""; b = b + 1)
                if (received[1727 - b] !== expected[1727 - b]) begin
                    f = field_first(b);
                    last = f;
                    while (last < 1727 && field_at(last + 1) == field_at(f))
                        last = last + 1;
                    first_difference = $sformatf("first difference in %s (bits %0d to %0d): expected %h, received %h, %0d bits differ in all",
                                                 field_at(f), f, last, field_value(expected, f, last),
                                                 field_value(received, f, last), differing);
                end
        end
    endfunction

    function [63:0] field_value(input [1727:0] frame, input integer first, input integer last);
        integer b;
        begin
            field_value = 0;
            for (b = first; b <= last && b < first + 64; b = b + 1)
                field_value = {field_value[62:0], frame[1727 - b]};
        end
    endfunction

    // Pin decoder. Every forwarded clock edge starts a bit, which is sampled
    // half a bit later. A pause of the clock ends a run of frames.
    reg [287:0] pair_bits [0:5];
    integer run_bits = 0;
    real last_edge = -100.0;
    real run_start = 0.0;
    integer partial_frames = 0;

    always @(tx_clk_out) begin : decode
        integer p;
        if ($realtime > 1.0) begin
            if ($realtime - last_edge > 3.0) begin
                if (run_bits % 288 != 0) begin
                    partial_frames = partial_frames + 1;
                    $display("%0.1f ns: partial frame of %0d bits", $realtime, run_bits % 288);
                end
                run_bits = 0;
            end
            if (run_bits % 288 == 0)
                run_start = $realtime;
            last_edge = $realtime;
            #(BIT / 2.0);
            for (p = 0; p < 6; p = p + 1)
                pair_bits[p][287 - run_bits % 288] = tx_data[p];
            run_bits = run_bits + 1;
            if (run_bits % 288 == 0)
                frame_done(run_start);
        end
    end

    // A frame is compared once the links are locked, the configuration state
    // is left and the event phase is acquired. Its event is found once by
    // content and then follows from its time, since one event goes in and one
    // frame comes out every 600 ns. After a bunch clock loss, events sent
    // before the phase was acquired again are not compared.
    real lock_time = -1.0;
    real acquired_time = -1.0;
    real loss_start = -1.0;
    real loss_end = -1.0;
    real unlock_start = -1.0;

    // The core reset that a bunch clock loss or a PLL B relock brings idles
    // the slots up to the twelfth core strobe after its release
    // (specification, Latency, Lost events).
    real loss_release = -1.0;
    real unlock_release = -1.0;
    always @(negedge dut.core_reset)
        if (unlock_start > 0.0)
            unlock_release = $realtime;
        else if (loss_start > 0.0)
            loss_release = $realtime;
    function automatic bit after_release(input real event_start, input real released_at);
        after_release = released_at > 0.0 && event_start < released_at + 1000.0 + 12 * EVENT_NS &&
                        event_start > released_at - 200 * 25.0;
    endfunction
    function automatic bit lost_to_reset(input real event_start);
        lost_to_reset = after_release(event_start, loss_release) || after_release(event_start, unlock_release);
    endfunction
    real compare_from = 1.0e30;
    integer anchor_event = -1;
    real anchor_time = 0.0;
    integer frames_seen = 0;
    integer frames_compared = 0;
    integer frames_matching = 0;
    integer mismatch_count = 0;
    integer mismatch_events [0:63];
    integer frames_skipped = 0;
    integer frames_with_lost_layers = 0;
    integer failed_from_event = -1;
    integer frames_after_loss = 0;
    integer frames_after_unlock = 0;
    integer first_latency = -1;
    integer latency_min = 1 << 30;
    integer latency_max = -1;
    integer register_compared = 0;
    integer previous_event = -1;
    integer previous_number = 0;
    real previous_time = 0.0;
    integer anchor_tries = 0;
    localparam integer EVENT_HISTORY = 65536;
    integer sent_frames [0:EVENT_HISTORY-1];
    integer first_compared_event = -1;
    integer last_compared_event = -1;
    real phase_min = 1.0e9;
    real phase_max = -1.0e9;
    real elapsed_min = 1.0e9;
    real elapsed_max = -1.0e9;

    initial
        for (i = 0; i < EVENT_HISTORY; i = i + 1)
            sent_frames[i] = 0;

    function [1727:0] expected_of(input integer e);
        expected_of = expected_frames[driver.case_event(e)];
    endfunction

    // received frame with the event number cleared, as the model writes it
    function [1727:0] masked(input [1727:0] frame);
        reg [1727:0] result;
        reg [15:0] crc;
        integer b;
        begin
            result = frame;
            result[1727 - 1339 -: 24] = 0;
            crc = 16'hFFFF;
            for (b = 0; b < 1712; b = b + 1)
                crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ result[1727 - b]) ? 16'h1021 : 16'h0000);
            result[15:0] = crc;
            masked = result;
        end
    endfunction

    // 28 alignment flags, then 14 CRC flags
    function [41:0] link_flags(input [1727:0] frame);
        link_flags = frame[1727 - 1297 -: 42];
    endfunction

    function [2:0] layer_flags(input [1727:0] frame, input integer l);
        layer_flags = {frame[1727 - (1297 + 2 * l)], frame[1727 - (1298 + 2 * l)], frame[1727 - (1325 + l)]};
    endfunction

    function [12:0] layer_sum(input [1727:0] frame, input integer l);
        layer_sum = frame[1727 - (1024 + 13 * l) -: 13];
    endfunction

    // A flagged layer must be empty. A layer without flags must have the
    // model's sum, and the model must not flag it either.
    function string layer_differences(input [1727:0] received, input [1727:0] expected);
        integer l;
        begin
            layer_differences = "";
            for (l = 0; l < LAYERS; l = l + 1)
                if (layer_flags(received, l) != 0 ? layer_sum(received, l) != 0 :
                        layer_flags(expected, l) != 0 || layer_sum(received, l) != layer_sum(expected, l))
                    layer_differences = {layer_differences, $sformatf(" layer %0d flags %b sum %0d, model flags %b sum %0d", l,
                                         layer_flags(received, l), layer_sum(received, l), layer_flags(expected, l),
                                         layer_sum(expected, l))};
        end
    endfunction

    // Sent events whose first bit went out 60 to 360 crossings before t.
    // Once a layer has failed, a frame can match only by its layer sums.
    task find_anchor(input [1727:0] frame, input real t);
        integer e, found, matched, newest;
        begin
            found = -1;
            matched = 0;
            newest = $rtoi((t - driver.link_phase) / EVENT_NS);
            for (e = newest; e >= 0 && e > newest - 16; e = e - 1)
                if (t - driver.event_time(e) >= 60 * 25.0 &&
                        (masked(frame) === expected_of(e) ||
                         (failed_from_event >= 0 && e >= failed_from_event && layer_flags(frame, failed_layer) != 0 &&
                          layer_differences(frame, expected_of(e)) == ""))) begin
                    if (found < 0 || expected_of(e) !== expected_of(found))
                        matched = matched + 1;
                    if (found < 0)
                        found = e;
                end
            anchor_tries = anchor_tries + 1;
            if (matched == 1) begin
                check("frames match an event of the case", 1'b1, "");
                anchor_event = found;
                anchor_time = t;
                $display("%0.1f ns: frame of sent event %0d (case event %0d) found, %0d crossings after its first bit",
                         t, found, found % case_events, crossing_index(t) - crossing_index(driver.event_time(found)));
            end else if (anchor_tries == 8)
                check("frames match an event of the case", 1'b0,
                      $sformatf("%0d frames after the start, none matches exactly one sent event", anchor_tries));
        end
    endtask

    task frame_done(input real t);
        reg [1727:0] frame, expected;
        reg [15:0] crc;
        integer w, p, b, e, number, latency, figure;
        real phase, elapsed;
        bit compare, layers_lost;
        begin
            for (w = 0; w < 72; w = w + 1)
                for (p = 0; p < 6; p = p + 1)
                    for (b = 0; b < 4; b = b + 1)
                        frame[1727 - (24 * w + 4 * p + b)] = pair_bits[p][287 - (4 * w + b)];
            frames_seen = frames_seen + 1;
            if (received_bit >= 0)
                frame[1727 - received_bit] = ~frame[1727 - received_bit];

            // marker and CRC as sent, on every frame
            check("frame marker", frame[1727 - 1696 -: 16] == 16'hC5A3,
                  $sformatf("%0.1f ns: %h", t, frame[1727 - 1696 -: 16]));
            crc = 16'hFFFF;
            for (b = 0; b < 1712; b = b + 1)
                crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ frame[1727 - b]) ? 16'h1021 : 16'h0000);
            check("frame CRC", crc == frame[15:0], $sformatf("%0.1f ns: sent %h computed %h", t, frame[15:0], crc));

            compare = t >= compare_from && !(loss_start > 0.0 && t > loss_start && acquired_time < loss_start);
            if (compare && anchor_event < 0)
                find_anchor(frame, t);
            // no comparison until the search has found the frame's event
            if (compare && anchor_event >= 0) begin
                e = anchor_event + $rtoi($floor((t - anchor_time) / EVENT_NS + 0.5));
                compare = driver.event_time(e) >= compare_from &&
                          !(loss_start > 0.0 && driver.event_time(e) > loss_start - 200 * 25.0 &&
                            driver.event_time(e) < acquired_time);
            end else
                compare = 1'b0;
            if (!compare) begin
                frames_skipped = frames_skipped + 1;
            end else begin
                // Content, bit for bit. Around a link gap and after a layer
                // failed, a frame whose flags differ from the model's is held
                // to its layer flags and sums, because the model has no
                // frame for an event with lost layers.
                expected = expected_of(e);
                frames_compared = frames_compared + 1;
                if (first_compared_event < 0)
                    first_compared_event = e;
                last_compared_event = e;
                if (frames_compared != lost_frame)
                    sent_frames[e % EVENT_HISTORY] = sent_frames[e % EVENT_HISTORY] + 1;
                layers_lost = (in_link_gap(driver.event_time(e)) || (failed_from_event >= 0 && e >= failed_from_event)) &&
                              link_flags(frame) != link_flags(expected);
                if (layers_lost && plant_lost_frame_bit >= 0)
                    frame[1727 - plant_lost_frame_bit] = ~frame[1727 - plant_lost_frame_bit];
                if (layers_lost) begin
                    frames_with_lost_layers = frames_with_lost_layers + 1;
                    check("lost layers flagged and empty, the others as in the model", layer_differences(frame, expected) == "",
                          $sformatf("sent event %0d, case event %0d:%s", e, e % case_events, layer_differences(frame, expected)));
                end else
                    check("frame matches frames.hex", masked(frame) === expected,
                          $sformatf("sent event %0d, case event %0d: %s", e, e % case_events,
                                    first_difference(masked(frame), expected)));
                if (masked(frame) === expected)
                    frames_matching = frames_matching + 1;
                else if (!layers_lost) begin
                    if (mismatch_count < 64)
                        mismatch_events[mismatch_count] = e;
                    mismatch_count = mismatch_count + 1;
                end
                if (failed_from_event >= 0 && e >= failed_from_event)
                    check("failed layer flagged and empty in every frame",
                          layer_flags(frame, failed_layer) != 0 && layer_sum(frame, failed_layer) == 0,
                          $sformatf("sent event %0d: layer %0d flags %b, sum %0d", e, failed_layer,
                                    layer_flags(frame, failed_layer), layer_sum(frame, failed_layer)));
                if (loss_start > 0.0 && driver.event_time(e) > loss_end)
                    frames_after_loss = frames_after_loss + 1;
                if (unlock_start > 0.0 && driver.event_time(e) > unlock_start)
                    frames_after_unlock = frames_after_unlock + 1;

                // Event number, one step per slot unless the phase was taken
                // again. A frame leaves up to 3 us after its event was numbered.
                number = frame[1727 - 1339 -: 24];
                if (previous_event >= 0 && !(loss_start > 0.0 && previous_time < loss_start && t > loss_start) &&
                        last_acquired_rise < previous_time - 3000.0 && dut.phase_acquired === 1'b1) begin
                    if (last_number_reset > previous_time - 3000.0)
                        check("event number kept through resets that keep the phase",
                              ((number + plant_number_step - previous_number) & 24'hFFFFFF) == e - previous_event,
                              $sformatf("sent event %0d number %h, sent event %0d number %h, reset at %0.1f ns", e,
                                        number + plant_number_step, previous_event, previous_number, last_number_reset));
                    else
                        check("event number steps by one", ((number - previous_number) & 24'hFFFFFF) == e - previous_event,
                              $sformatf("sent event %0d number %h, sent event %0d number %h", e, number,
                                        previous_event, previous_number));
                end

                // Across a link gap the count goes on whatever phase_acquired
                // did, since only a bx reset or a bunch clock loss may restart it.
                if (first_link_gap > 0.0 && t > first_link_gap && previous_event >= 0 &&
                        last_phase_reset < previous_time - 3000.0)
                    check("event number counts the slots across a link gap",
                          ((number + plant_number_step - previous_number) & 24'hFFFFFF) == e - previous_event,
                          $sformatf("sent event %0d number %h, sent event %0d number %h", e, number + plant_number_step,
                                    previous_event, previous_number));
                previous_event = e;
                previous_number = number;
                previous_time = t;

                // latency in crossings at the bunch clock pin
                latency = crossing_index(t) - crossing_index(driver.event_time(e)) + (e % 2) * latency_step;
                phase = crossing_phase(driver.event_time(e));
                if (phase < phase_min)
                    phase_min = phase;
                if (phase > phase_max)
                    phase_max = phase;
                if (first_latency < 0) begin
                    first_latency = latency;
                    $display("%0.1f ns: latency %0d crossings, first marker bit %0.2f ns after its crossing",
                             t, latency, phase);
                end
                if (latency < latency_min)
                    latency_min = latency;
                if (latency > latency_max)
                    latency_max = latency;
                check("latency the same for every event", latency == first_latency,
                      $sformatf("sent event %0d: %0d crossings, first frame %0d", e, latency, first_latency));
                if (design_latency >= 0) begin
                    check("latency equals the design figure", latency == design_latency,
                          $sformatf("sent event %0d: %0d crossings, design figure %0d", e, latency, design_latency));
                    check("latency register at the design figure", dut.latency_bx == design_latency,
                          $sformatf("sent event %0d: register %0d, design figure %0d", e, dut.latency_bx, design_latency));
                end
                if (bx_reset_rise > 0.0 && t > bx_reset_rise)
                    frames_after_bx_reset = frames_after_bx_reset + 1;
                if (burst_return > 0.0 && driver.event_time(e) >= burst_return)
                    frames_after_return = frames_after_return + 1;
                if (last_gap > 0.0 && t > last_gap)
                    check("latency kept after a bunch clock gap", latency + plant_gap_latency == first_latency,
                          $sformatf("sent event %0d: %0d crossings, first frame %0d", e, latency + plant_gap_latency,
                                    first_latency));

                // The register is read from the timing unit at each frame,
                // because the register bus is busy with the disturbances.
                figure = design_latency >= 0 ? design_latency : first_latency;
                if (first_link_gap > 0.0 && t > first_link_gap)
                    check("latency and register at the design figure after a link gap",
                          latency == figure && dut.latency_bx == figure,
                          $sformatf("sent event %0d: %0d crossings, register %0d, figure %0d", e, latency,
                                    dut.latency_bx, figure));
                if (failed_from_event >= 0 && e >= failed_from_event)
                    check("latency and register at the design figure with a failed layer",
                          latency == figure && dut.latency_bx == figure,
                          $sformatf("sent event %0d: %0d crossings, register %0d, figure %0d", e, latency,
                                    dut.latency_bx, figure));

                // first input bit to bit 0 at tx_data[0], which leaves with
                // the first edge of the forwarded clock
                elapsed = t - driver.event_time(e) + OUTPUT_DELAY + plant_time_ns;
                if (elapsed < elapsed_min)
                    elapsed_min = elapsed;
                if (elapsed > elapsed_max)
                    elapsed_max = elapsed;
                check("first input bit to first output bit at most 3,000 ns", elapsed <= TIME_LIMIT,
                      $sformatf("sent event %0d: %0.1f ns with the output delay", e, elapsed));
                if (outside_window)
                    check("first marker bit outside the exact window", phase < 2.1 || phase > 12.5,
                          $sformatf("sent event %0d: %0.2f ns after its crossing", e, phase));
                if (phase >= 2.1 && phase <= 12.5) begin
                    register_compared = register_compared + 1;
                    check("latency equals the latency register", latency == latency_register + register_offset,
                          $sformatf("sent event %0d: %0d crossings, register %0d", e, latency,
                                    latency_register + register_offset));
                end
            end
        end
    endtask

    // Every event between the first and the last compared one sends exactly
    // one frame, the events of a bunch clock loss and the slots that a
    // disturbance may idle aside. A PLL B relock resets core and link, and the
    // specification (Latency, Lost events) idles the slots up to the twelfth
    // core strobe after the release.
    task count_frames;
        integer e, w, missing, doubled, idled;
        string listed;
        begin
            missing = 0;
            listed = "";
            doubled = 0;
            for (e = first_compared_event; e <= last_compared_event && e >= 0 &&
                                           e < first_compared_event + EVENT_HISTORY; e = e + 1)
                if (!(loss_start > 0.0 && driver.event_time(e) > loss_start - 200 * 25.0 &&
                      driver.event_time(e) < acquired_time) && !lost_to_reset(driver.event_time(e)) &&
                    !may_idle(driver.event_time(e)) &&
                    !(unlock_start > 0.0 && driver.event_time(e) > unlock_start - 200 * 25.0 &&
                      driver.event_time(e) < unlock_start + pll_b_unlock_ns + 2.0 * pll_lock_ns + 1000.0 + 12 * EVENT_NS)) begin
                    if (sent_frames[e % EVENT_HISTORY] == 0) begin
                        if (missing < 8)
                            listed = {listed, $sformatf(" %0d (%0.1f ns)", e, driver.event_time(e))};
                        missing = missing + 1;
                    end
                    if (sent_frames[e % EVENT_HISTORY] > 1)
                        doubled = doubled + 1;
                end
            check("one frame per event, none dropped", first_compared_event >= 0 && missing == 0 && doubled == 0,
                  $sformatf("events %0d to %0d: %0d without a frame, %0d with more than one", first_compared_event,
                            last_compared_event, missing, doubled));
            if (missing > 0)
                $display("sent events without a frame:%s", listed);

            // idle slots that the disturbances took
            for (w = 0; w < idle_windows; w = w + 1) begin
                idled = 0;
                for (e = first_compared_event; e <= last_compared_event && e >= 0 &&
                                               e < first_compared_event + EVENT_HISTORY; e = e + 1)
                    if (driver.event_time(e) >= idle_from[w] && driver.event_time(e) <= idle_to[w] &&
                            sent_frames[e % EVENT_HISTORY] == 0)
                        idled = idled + 1;
                $display("events sent from %0.1f to %0.1f ns: %0d of %0d slots idle", idle_from[w], idle_to[w], idled,
                         $rtoi($floor((idle_to[w] - idle_from[w]) / EVENT_NS)) + 1);
            end
        end
    endtask

    // ------------------------------------------------ bunch clock loss

    // While the bunch clock is lost and until the phase is acquired again,
    // the output pairs idle. The check starts 1 us into the loss, which
    // leaves the monitor and the PLL time to see it.
    // A bx reset after the loss drops the phase as well, with the frame on
    // the wire cut a few cycles later, so the check ends there.
    integer idle_samples = 0;
    real reset_after_loss = -1.0;
    always @(posedge dut.bx_reset)
        if (loss_end > 0.0 && $realtime > loss_end && reset_after_loss < 0.0)
            reset_after_loss = $realtime;
    always #10.0
        if (loss_start > 0.0 && $realtime > (idle_from_start ? loss_start - 1000.0 : loss_start + 1000.0) &&
                ($realtime < loss_end || (!dut.phase_acquired && reset_after_loss < 0.0))) begin
            idle_samples = idle_samples + 1;
            check("outputs idle while the bunch clock is lost", tx_clk_out === 1'b0 && tx_data === 6'd0,
                  $sformatf("clock %b data %b", tx_clk_out, tx_data));
        end

    // ------------------------------------------------------- disturbances

    // Resets from run control and gaps of the bunch clock, in the order of
    // the frame counts at which they start. Each starts at a set time after
    // the first bit of an output frame.
    localparam integer DISTURBANCE_LIMIT = 16;
    localparam integer LINK_RESET = 0;
    localparam integer CORE_LINK_RESET = 1;
    localparam integer BUNCH_GAP = 2;
    localparam integer BX_RESET = 3;
    localparam integer LINK_GAP = 4;
    integer disturbance_count = 0;
    integer disturbance_kind [0:DISTURBANCE_LIMIT-1];
    integer disturbance_after [0:DISTURBANCE_LIMIT-1];
    real disturbance_offset [0:DISTURBANCE_LIMIT-1];
    real disturbance_length [0:DISTURBANCE_LIMIT-1];
    bit disturbance_settings_bad;
    integer plant_number_step = 0;
    integer plant_gap_latency = 0;
    integer plant_zero_read = -1;
    integer plant_register_step = 0;
    integer plant_gap_edges = 0;
    reg [31:0] plant_reset_left = 32'd0;
    real plant_time_ns = 0.0;

    real list_values [0:DISTURBANCE_LIMIT-1];
    integer list_count;

    // comma-separated numbers of one plusarg
    task read_list(input string name);
        string text, format;
        integer i, start;
        byte c;
        bit bad;
        begin
            list_count = 0;
            bad = 1'b0;
            format = {name, "=%s"};
            if (name != "" && $value$plusargs(format, text)) begin
                start = 0;
                for (i = 0; i <= text.len(); i = i + 1)
                    if (i == text.len() || text.getc(i) == ",") begin
                        if (i == start || list_count == DISTURBANCE_LIMIT)
                            bad = 1'b1;
                        else begin
                            list_values[list_count] = text.substr(start, i - 1).atoreal();
                            list_count = list_count + 1;
                        end
                        start = i + 1;
                    end else begin
                        c = text.getc(i);
                        if (!((c >= "0" && c <= "9") || c == "." || c == "-"))
                            bad = 1'b1;
                    end
                if (bad)
                    $display("cannot read +%s=%s", name, text);
                disturbance_settings_bad = disturbance_settings_bad || bad;
            end
        end
    endtask

    // A list of starts, with its offsets and gap lengths. A shorter list of
    // offsets or lengths repeats its last entry. A bunch clock gap is as long
    // as its number of periods, a link gap in ns.
    task add_disturbances(input integer kind, input string after_name, input string offset_name,
                          input real offset_default, input string length_name, input real length_default);
        integer i, offset_count, length_count;
        real offsets [0:DISTURBANCE_LIMIT-1];
        real lengths [0:DISTURBANCE_LIMIT-1];
        begin
            read_list(offset_name);
            offset_count = list_count;
            for (i = 0; i < list_count; i = i + 1)
                offsets[i] = list_values[i];
            read_list(length_name);
            length_count = list_count;
            for (i = 0; i < list_count; i = i + 1)
                lengths[i] = list_values[i];
            read_list(after_name);
            for (i = 0; i < list_count && disturbance_count < DISTURBANCE_LIMIT; i = i + 1) begin
                disturbance_kind[disturbance_count] = kind;
                disturbance_after[disturbance_count] = $rtoi(list_values[i]);
                disturbance_offset[disturbance_count] = offset_count == 0 ? offset_default :
                    offsets[i < offset_count ? i : offset_count - 1];
                disturbance_length[disturbance_count] = length_count == 0 ? length_default :
                    lengths[i < length_count ? i : length_count - 1];
                disturbance_count = disturbance_count + 1;
            end
        end
    endtask

    task read_disturbance_settings;
        integer i, j, kind, after;
        real offset, length;
        begin
            disturbance_settings_bad = 1'b0;
            add_disturbances(LINK_RESET, "link_reset_after", "link_reset_offset_ns", 100.0, "", 0.0);
            add_disturbances(CORE_LINK_RESET, "core_link_reset_after", "core_link_reset_offset_ns", 100.0, "", 0.0);
            add_disturbances(BUNCH_GAP, "bunch_gap_after", "bunch_gap_offset_ns", 100.0, "bunch_gap_periods", 2.0);
            add_disturbances(BX_RESET, "bx_reset_after", "bx_reset_offset_ns", 128.0, "", 0.0);
            add_disturbances(LINK_GAP, "link_gap_after", "link_gap_offset_ns", 150.0, "link_gap_ns", 100.0);

            // in order of their frame counts
            for (i = 1; i < disturbance_count; i = i + 1)
                for (j = i; j > 0 && disturbance_after[j - 1] > disturbance_after[j]; j = j - 1) begin
                    kind = disturbance_kind[j];
                    after = disturbance_after[j];
                    offset = disturbance_offset[j];
                    length = disturbance_length[j];
                    disturbance_kind[j] = disturbance_kind[j - 1];
                    disturbance_after[j] = disturbance_after[j - 1];
                    disturbance_offset[j] = disturbance_offset[j - 1];
                    disturbance_length[j] = disturbance_length[j - 1];
                    disturbance_kind[j - 1] = kind;
                    disturbance_after[j - 1] = after;
                    disturbance_offset[j - 1] = offset;
                    disturbance_length[j - 1] = length;
                end

            // planted faults
            if ($value$plusargs("plant_number_step=%d", plant_number_step)) ;
            if ($value$plusargs("plant_gap_latency=%d", plant_gap_latency)) ;
            if ($value$plusargs("plant_zero_read=%d", plant_zero_read)) ;
            if ($value$plusargs("plant_register_step=%d", plant_register_step)) ;
            if ($value$plusargs("plant_gap_edges=%d", plant_gap_edges)) ;
            if ($value$plusargs("plant_time_ns=%f", plant_time_ns)) ;
            if ($value$plusargs("plant_reset_left=%h", plant_reset_left)) ;
            if ($value$plusargs("plant_link_gap_short=%f", plant_link_gap_short)) ;
            if ($value$plusargs("plant_relock_limit_ns=%f", gap_relock_limit_ns)) ;
            if ($value$plusargs("plant_lost_frame_bit=%d", plant_lost_frame_bit)) ;
        end
    endtask

    function bit disturbed(input integer kind);
        integer i;
        begin
            disturbed = 1'b0;
            for (i = 0; i < disturbance_count; i = i + 1)
                if (disturbance_kind[i] == kind)
                    disturbed = 1'b1;
        end
    endfunction

    // Slots that may idle, by the input time of their events. While a
    // disturbance runs, every reset and every new acquisition that it brings
    // adds the slots that the specification lets it cost (Latency, Lost
    // events, and Resets under Output framer). An event in the framer,
    // finalize or the linkers at the assertion is lost, which reaches back
    // 3.6 us. After the release a link reset costs the events that start in
    // the first four link slots, and a core reset those sorted in the eleven
    // slots after it. The outputs come back in the fourth tx strobe after a
    // new acquisition, so the events sent up to the acquisition are lost.
    localparam integer WINDOW_LIMIT = 64;
    localparam real IN_FLIGHT_NS = 3600.0;
    localparam real LINK_RELEASE_NS = 2200.0;
    localparam real CORE_RELEASE_NS = 6600.0;
    localparam real TX_RELEASE_NS = 600.0;
    localparam real ACQUIRED_NS = 0.0;
    real idle_from [0:WINDOW_LIMIT-1];
    real idle_to [0:WINDOW_LIMIT-1];
    integer idle_windows = 0;
    bit disturbance_active = 1'b0;

    task add_idle_window(input real from, input real to, input string cause);
        begin
            if (idle_windows < WINDOW_LIMIT) begin
                idle_from[idle_windows] = from;
                idle_to[idle_windows] = to;
                idle_windows = idle_windows + 1;
            end
            $display("%0.1f ns: %s, slots of events sent from %0.1f to %0.1f ns may idle", $realtime, cause, from, to);
        end
    endtask

    function bit may_idle(input real event_start);
        integer i;
        begin
            may_idle = 1'b0;
            for (i = 0; i < idle_windows; i = i + 1)
                if (event_start >= idle_from[i] && event_start <= idle_to[i])
                    may_idle = 1'b1;
        end
    endfunction

    real link_reset_rise = -1.0;
    real core_reset_rise = -1.0;
    real tx_reset_rise = -1.0;
    real bx_reset_rise = -1.0;
    real phase_drop = -1.0;
    real last_number_reset = -1.0e9;
    real last_acquired_rise = -1.0e9;
    integer acquisitions = 0;

    always @(posedge dut.link_reset) begin
        link_reset_rise = $realtime;
        last_number_reset = $realtime;
    end
    always @(negedge dut.link_reset)
        if (disturbance_active && link_reset_rise > 0.0)
            add_idle_window(link_reset_rise - IN_FLIGHT_NS, $realtime + LINK_RELEASE_NS, "link reset released");
    always @(posedge dut.core_reset) begin
        core_reset_rise = $realtime;
        last_number_reset = $realtime;
    end
    always @(negedge dut.core_reset)
        if (disturbance_active && core_reset_rise > 0.0)
            add_idle_window(core_reset_rise - IN_FLIGHT_NS, $realtime + CORE_RELEASE_NS, "core reset released");
    always @(posedge dut.tx_reset)
        tx_reset_rise = $realtime;
    always @(negedge dut.tx_reset)
        if (disturbance_active && tx_reset_rise > 0.0)
            add_idle_window(tx_reset_rise - IN_FLIGHT_NS, $realtime + TX_RELEASE_NS, "tx reset released");
    always @(posedge dut.bx_reset)
        bx_reset_rise = $realtime;
    always @(negedge dut.phase_acquired)
        phase_drop = $realtime;
    always @(posedge dut.phase_acquired) begin
        acquisitions = acquisitions + 1;
        last_acquired_rise = $realtime;
        if (disturbance_active && phase_drop > 0.0)
            add_idle_window(phase_drop - IN_FLIGHT_NS, $realtime + ACQUIRED_NS, "event phase acquired again");
    end

    // gaps of the bunch clock made so far
    integer gaps_made = 0;
    real last_gap = -1.0;

    // A bx reset or a bunch clock loss or gap may take the phase again and
    // restart the event numbers.
    real last_phase_reset = -1.0e9;
    always @(posedge dut.bx_reset)
        last_phase_reset = $realtime;

    // Link gaps and CRC bursts, with the sent events whose frames may flag
    // lost layers
    integer link_gap_count = 0;
    real link_gap_from [0:DISTURBANCE_LIMIT-1];
    real link_gap_to [0:DISTURBANCE_LIMIT-1];
    real first_link_gap = -1.0;
    real gap_relock_limit_ns = 100000.0;
    real plant_link_gap_short = 0.0;
    integer plant_lost_frame_bit = -1;

    function bit in_link_gap(input real event_start);
        integer i;
        begin
            in_link_gap = 1'b0;
            for (i = 0; i < link_gap_count; i = i + 1)
                if (event_start >= link_gap_from[i] && event_start <= link_gap_to[i])
                    in_link_gap = 1'b1;
        end
    endfunction

    // pins while the links are stopped
    real gap_watch_from = -1.0;
    real gap_watch_to = -1.0;
    real gap_watch_end = -1.0;
    integer gap_clock_edges = 0;
    integer gap_levels_high = 0;
    integer gap_edges_after = 0;

    always @(rx_clk_in)
        if ($realtime >= gap_watch_from && $realtime < gap_watch_to)
            gap_clock_edges = gap_clock_edges + 1;
        else if ($realtime >= gap_watch_to && $realtime < gap_watch_end)
            gap_edges_after = gap_edges_after + 1;
    always #0.5
        if ($realtime >= gap_watch_from && $realtime < gap_watch_to && (rx_data !== 0 || rx_clk_in !== 1'b0))
            gap_levels_high = gap_levels_high + 1;

    function integer unlocked_pairs;
        integer p;
        begin
            unlocked_pairs = 0;
            for (p = 0; p < PAIRS; p = p + 1)
                if (p / 2 != failed_layer)
                    unlocked_pairs = unlocked_pairs + (dut.pair_status[32 * p] !== 1'b1);
        end
    endfunction

    function integer edges_between(input real from, input real to);
        integer k;
        begin
            edges_between = 0;
            for (k = edge_count - 1; k >= 0 && k > edge_count - EDGE_HISTORY && edge_time[k % EDGE_HISTORY] >= from;
                 k = k - 1)
                if (edge_time[k % EDGE_HISTORY] <= to)
                    edges_between = edges_between + 1;
        end
    endfunction

    integer first_latency_register = -1;

    task disturb(input integer n);
        reg [31:0] control, data;
        bit error;
        real first_bit, target, gap_edge, stop, gap_start, gap_end;
        integer compared, acquired_before, periods, reads, zeros, gap_event, window;
        string name;
        begin
            stop = run_limit_us * 1000.0;
            while (frames_compared < disturbance_after[n] && $realtime < stop)
                #100.0;
            register_read(32'h0000_0004, control, error);
            control[14:8] = 7'd0;
            acquired_before = acquisitions;
            disturbance_active = 1'b1;
            if (disturbance_kind[n] == BX_RESET && crc_burst_layers != 0 && burst_window < 0)
                start_crc_burst();

            // first bit of the next frame
            first_bit = run_start;
            while (run_start == first_bit && $realtime < stop)
                #5.0;
            first_bit = run_start;
            target = first_bit + disturbance_offset[n];

            // A run control write takes effect 4 ns after the second falling
            // edge of eth_clk from here, so it lands within 8 ns of the target.
            while ($realtime < target - 12.0 && disturbance_kind[n] != BUNCH_GAP && disturbance_kind[n] != LINK_GAP)
                @(negedge eth_clk);
            if (disturbance_kind[n] == BUNCH_GAP && target > $realtime)
                #(target - $realtime);

            case (disturbance_kind[n])
                LINK_RESET, CORE_LINK_RESET: begin
                    name = disturbance_kind[n] == LINK_RESET ? "link reset" : "core and link reset";
                    register_write(32'h0000_0004, control | (disturbance_kind[n] == LINK_RESET ? 32'h0800 : 32'h0C00), error);
                    $display("%0.1f ns: %s, asserted %0.1f ns after the first bit of a frame", $realtime, name,
                             (disturbance_kind[n] == LINK_RESET ? link_reset_rise : core_reset_rise) - first_bit);
                    #100.0;
                    register_write(32'h0000_0004, control | plant_reset_left, error);
                    while ((dut.link_reset !== 1'b0 || dut.core_reset !== 1'b0) && $realtime < stop)
                        #10.0;
                end
                BUNCH_GAP: begin
                    periods = $rtoi(disturbance_length[n]);
                    $sformat(name, "bunch clock gap of %0d periods", periods);
                    gap_edge = 25.0 * $ceil(target / 25.0);
                    driver.bunch_stop_start = gap_edge - 6.25;
                    driver.bunch_stop_end = gap_edge + (periods - 1) * 25.0 + 6.25;
                    $display("%0.1f ns: %s, the edge %0.1f ns after the first bit of a frame is the first missing", $realtime,
                             name, gap_edge - first_bit);
                    #(gap_edge + periods * 25.0 + 1.0 - $realtime);
                    check("bunch clock gap as planned",
                          edges_between(gap_edge - 26.0, gap_edge + periods * 25.0 + 1.0) == 2 + plant_gap_edges,
                          $sformatf("%0d rising edges from %0.1f to %0.1f ns, 2 expected", edges_between(gap_edge - 26.0,
                                    gap_edge + periods * 25.0 + 1.0), gap_edge - 25.0, gap_edge + periods * 25.0));
                    gaps_made = gaps_made + 1;
                    last_gap = gap_edge;
                    last_phase_reset = gap_edge;

                    // The image may idle from the gap on and take the phase
                    // again, which it must have begun within 10 us.
                    target = $realtime + 10000.0;
                    while (phase_drop < gap_edge && $realtime < target)
                        #10.0;
                    if (phase_drop > gap_edge) begin
                        while ((acquisitions == acquired_before || dut.phase_acquired !== 1'b1) && $realtime < stop)
                            #10.0;
                        add_idle_window(gap_edge - IN_FLIGHT_NS, last_acquired_rise + ACQUIRED_NS,
                                        "event phase acquired again after the gap");
                    end
                end
                LINK_GAP: begin
                    $sformat(name, "link gap of %0.1f ns", disturbance_length[n]);

                    // A lane decides its bits up to its next change of level,
                    // which may be most of a frame ahead, so the gap is set
                    // three events ahead.
                    gap_event = $rtoi(($realtime - driver.link_phase) / EVENT_NS) + 3;
                    gap_start = driver.event_time(gap_event) + disturbance_offset[n];
                    gap_end = gap_start + disturbance_length[n];
                    driver.stop_links(gap_start, disturbance_length[n] - plant_link_gap_short);
                    window = link_gap_count;
                    link_gap_count = link_gap_count + 1;
                    link_gap_from[window] = driver.event_time(gap_event - 1);
                    link_gap_to[window] = 1.0e30;
                    if (first_link_gap < 0.0)
                        first_link_gap = gap_start;

                    // The edges of the stop and of the resumption have some
                    // slack for the bit edge, its unreliable window and the skew.
                    gap_watch_from = gap_start + 3.0;
                    gap_watch_to = gap_end - 0.5;
                    gap_watch_end = gap_end + 20.0;
                    gap_clock_edges = 0;
                    gap_levels_high = 0;
                    gap_edges_after = 0;
                    $display("%0.1f ns: %s from %0.1f ns, %0.1f ns after the first bit of sent event %0d", $realtime, name,
                             gap_start, disturbance_offset[n], gap_event);
                    #(gap_watch_end + 1.0 - $realtime);
                    check("link gap as planned", gap_clock_edges == 0 && gap_levels_high == 0 && gap_edges_after >= 8,
                          $sformatf("from %0.1f to %0.1f ns: %0d forwarded clock edges, %0d samples with a pin high, %0d clock edges in the 20 ns after",
                                    gap_watch_from, gap_watch_to, gap_clock_edges, gap_levels_high, gap_edges_after));

                    // Three bad events drop a layer's lock, and the events up
                    // to the relock are lost.
                    #(5 * EVENT_NS);
                    target = $realtime + gap_relock_limit_ns;
                    while (unlocked_pairs() != 0 && $realtime < target)
                        #100.0;
                    check("layers relock after a link gap", unlocked_pairs() == 0,
                          $sformatf("%0d pairs unlocked %0.1f ns after the gap", unlocked_pairs(), $realtime - gap_end));
                    link_gap_to[window] = $realtime + 2.0 * EVENT_NS;
                    $display("%0.1f ns: layers locked again, frames of events sent from %0.1f to %0.1f ns may flag lost layers",
                             $realtime, link_gap_from[window], link_gap_to[window]);
                end
                default: begin
                    name = "bx reset";
                    if (burst_window >= 0 && burst_return < 0.0)
                        $display("%0.1f ns: bx reset in sent event %0d, CRC burst from sent event %0d", $realtime,
                                 $rtoi(($realtime - driver.link_phase) / EVENT_NS), driver.crc_burst_first);
                    register_write(32'h0000_0004, control | 32'h0100, error);
                    $display("%0.1f ns: %s, asserted %0.1f ns after the first bit of a frame", $realtime, name,
                             bx_reset_rise - first_bit);
                    #1000.0;
                    register_write(32'h0000_0004, control, error);

                    // latency register from the release on
                    reads = 0;
                    zeros = 0;
                    target = $realtime + 6000.0;
                    while ($realtime < target) begin
                        register_read(32'h0000_000C, data, error);
                        if (!error) begin
                            reads = reads + 1;
                            if (reads == plant_zero_read)
                                data = 0;
                            check("latency register keeps its figure after a bx reset", data == first_latency_register,
                                  $sformatf("read %0d after the release: %0d, figure %0d", reads, data, first_latency_register));
                            zeros = zeros + (data == 0);
                        end
                        repeat (3) @(negedge eth_clk);
                    end
                    $display("%0.1f ns: %0d reads of the latency register completed after the release, %0d of them 0",
                             $realtime, reads, zeros);
                    while ((acquisitions == acquired_before || dut.phase_acquired !== 1'b1) && $realtime < stop)
                        #10.0;
                    if (burst_window >= 0 && burst_return < 0.0)
                        end_crc_burst();
                end
            endcase
            $display("%0.1f ns: %s over", $realtime, name);

            // registers and traffic after it
            register_read(32'h0000_000C, data, error);
            check("latency register unchanged after a disturbance", !error && data + plant_register_step == first_latency_register,
                  $sformatf("after the %s: %0d, error %b, before %0d", name, data + plant_register_step, error,
                            first_latency_register));
            compared = frames_compared;
            target = $realtime + 40000.0;
            while (frames_compared < compared + 8 && $realtime < target && $realtime < stop)
                #100.0;
            check("frames resume after each disturbance", frames_compared >= compared + 8,
                  $sformatf("%0d frames compared in the 40 us after the %s", frames_compared - compared, name));
            disturbance_active = 1'b0;
        end
    endtask

    task run_disturbances;
        integer n;
        begin
            if (disturbance_count > 0 || disturbance_settings_bad)
                check("disturbance settings read", !disturbance_settings_bad, "a list of disturbances could not be read");
            first_latency_register = latency_register;
            for (n = 0; n < disturbance_count; n = n + 1)
                disturb(n);
        end
    endtask

    // ------------------------------------------------------ failed layer

    // With +layer_fail=L the layer stops for good from the event
    // +layer_fail_after=K (1 by default) after the one sent at the first
    // acquisition, or after the last calibration event. Its pairs stay low,
    // or carry random bits with +layer_fail_random. The lanes decide their
    // bits ahead, so the failure comes two events from now at the earliest.
    task fail_layer(input integer base_event);
        integer now_event;
        begin
            now_event = $rtoi(($realtime - driver.link_phase) / EVENT_NS);
            if (failed_layer >= 0 && failed_layer < LAYERS) begin
                failed_from_event = base_event + failed_after;
                if (failed_from_event < now_event + 2)
                    failed_from_event = now_event + 2;
                driver.failed_random = failed_random;
                driver.failed_from = failed_from_event;
                driver.failed_layer = failed_layer;
                $display("%0.1f ns: layer %0d fails from sent event %0d (%0.1f ns) on, %s", $realtime, failed_layer,
                         failed_from_event, driver.event_time(failed_from_event), failed_random ? "random bits" : "pairs low");
            end
        end
    endtask

    // ---------------------------------------------------------- CRC burst

    // With +crc_burst_layers=MASK (hex) the layers of the set send a bad CRC
    // for +crc_burst_events events, 14 by default, so that they lose their
    // lock. The burst goes with the first bx reset, which comes in the third
    // event of the burst. The layers have returned once every pair is
    // locked again, and the frames of the events sent from two events later
    // on must all be whole.
    reg [LAYERS-1:0] crc_burst_layers = 0;
    integer crc_burst_events = 14;
    integer burst_window = -1;
    real burst_return = -1.0;
    integer frames_after_return = 0;
    integer frames_after_bx_reset = 0;
    localparam integer RETURN_FRAMES = 16;

    always @(posedge dut.bx_reset)
        frames_after_bx_reset = 0;

    task start_crc_burst;
        integer first, failed;
        begin
            read_relocks(1'b0, failed);
            burst_read_errors = failed;

            // The lanes decide their bits ahead, so the burst starts three
            // events from now.
            first = $rtoi(($realtime - driver.link_phase) / EVENT_NS) + 3;
            driver.crc_burst_first = first;
            driver.crc_burst_last = first + crc_burst_events - 1;
            driver.crc_burst_layers = crc_burst_layers;
            burst_window = link_gap_count;
            link_gap_count = link_gap_count + 1;
            link_gap_from[burst_window] = driver.event_time(first - 1);
            link_gap_to[burst_window] = 1.0e30;
            $display("%0.1f ns: bad CRC on layers %b from sent event %0d to %0d (%0.1f ns)", $realtime, crc_burst_layers,
                     first, driver.crc_burst_last, driver.event_time(first));
            #(driver.event_time(first + 1) - $realtime);
        end
    endtask

    task end_crc_burst;
        integer l, failed, relocked, others;
        real limit;
        begin
            limit = driver.event_time(driver.crc_burst_last + 1) + 5 * EVENT_NS;
            if (limit > $realtime)
                #(limit - $realtime);
            limit = $realtime + 100000.0;
            while (unlocked_pairs() != 0 && $realtime < limit)
                #100.0;
            read_relocks(1'b1, failed);
            relocked = 0;
            others = 0;
            for (l = 0; l < LAYERS; l = l + 1)
                if (relocks_after[l] != relocks_before[l]) begin
                    if (crc_burst_layers[l])
                        relocked = relocked + 1;
                    else
                        others = others + 1;
                end
            check("CRC burst layers lost their lock and relocked",
                  burst_read_errors + failed == 0 && relocked == $countones(crc_burst_layers) && others == 0 &&
                  unlocked_pairs() == 0,
                  $sformatf("%0d of %0d burst layers and %0d others relocked, %0d pairs unlocked, %0d reads failed",
                            relocked, $countones(crc_burst_layers), others, unlocked_pairs(), burst_read_errors + failed));
            burst_return = $realtime + 2.0 * EVENT_NS;
            link_gap_to[burst_window] = burst_return;
            $display("%0.1f ns: burst layers locked again, frames of events sent from %0.1f ns on must be whole",
                     $realtime, burst_return);
        end
    endtask

    // Runs with +phase_kept must never lose the phase once it is acquired.
    integer phase_drops = 0;
    always @(negedge dut.phase_acquired)
        if (phase_kept && acquired_time > 0.0) begin
            phase_drops = phase_drops + 1;
            check("event phase kept after the first acquisition", 1'b0,
                  $sformatf("phase_acquired dropped, %0d times so far", phase_drops));
        end

    // -------------------------------------------------------- calibration

    // A case may begin with calibration events, whose layers in the listed
    // set carry the marker a second time. The front end sends them until the
    // phase is first acquired and then goes over to the ordinary events.
    integer calibration_events = 0;
    string false_marker_list = "";
    reg [LAYERS-1:0] false_layers = 0;
    integer relock_bound = 32;
    integer design_latency = -1;
    bit no_calibration;
    real calibration_acquired = -1.0;
    integer relocks_before [0:LAYERS-1];
    integer relocks_after [0:LAYERS-1];
    integer burst_read_errors = 0;

    bit early_exit;
    bit bunch_clock_early;
    integer early_limit_us = 150;
    real core_release = -1.0;

    always @(negedge dut.core_reset)
        core_release = $realtime;

    always @(posedge dut.phase_acquired)
        calibration_acquired = $realtime;

    task read_calibration_settings;
        begin
            if ($value$plusargs("design_latency=%d", design_latency)) ;
            if ($value$plusargs("plant_relock_bound=%d", relock_bound)) ;
            no_calibration = $test$plusargs("plant_no_calibration");
            early_exit = $test$plusargs("early_configuration_exit");
            if ($value$plusargs("early_limit_us=%d", early_limit_us)) ;
            bunch_clock_early = $test$plusargs("plant_bunch_clock_early");
        end
    endtask

    // layer numbers separated by commas
    function [LAYERS-1:0] layer_set(input string text);
        integer i, number;
        begin
            layer_set = 0;
            number = 0;
            for (i = 0; i <= text.len() && text.len() > 0; i = i + 1)
                if (i == text.len() || text.getc(i) == ",") begin
                    if (number < LAYERS)
                        layer_set[number] = 1'b1;
                    number = 0;
                end else
                    number = 10 * number + (text.getc(i) - "0");
        end
    endfunction

    // With +calibration a case without calibration events fails these checks.
    task calibration_setup;
        begin
            if (calibration_events > 0 || $test$plusargs("calibration")) begin
                declare("false frames lock a majority of the layers");
                declare("layers locked again 32 events after the calibration");
            end
            if (calibration_events > 0) begin
                false_layers = layer_set(false_marker_list);
                driver.calibration_events = calibration_events;
                if (no_calibration)
                    driver.calibration_last = -1;
                $display("calibration: %0d events, second marker on layers %s", calibration_events, false_marker_list);
            end
            if (design_latency >= 0) begin
                declare("latency equals the design figure");
                declare("latency register at the design figure");
            end
        end
    endtask

    task read_relocks(input bit after, output integer failed);
        reg [31:0] data;
        bit error;
        integer l;
        begin
            failed = 0;
            for (l = 0; l < LAYERS; l = l + 1) begin
                register_read(32'h0000_0380 + 4 * l, data, error);
                if (after)
                    relocks_after[l] = data;
                else
                    relocks_before[l] = data;
                failed = failed + error;
            end
        end
    endtask

    function string pair_offsets;
        integer p;
        begin
            pair_offsets = "";
            for (p = 0; p < PAIRS; p = p + 1)
                pair_offsets = {pair_offsets, $sformatf(" %0d", dut.pair_status[32 * p + 16 +: 9])};
        end
    endfunction

    // Called once the phase is first acquired, with every pair locked.
    task calibration_sequence;
        integer l, p, failed, first_ordinary, bound_event, relocked, others, unlocked;
        real bound_time;
        begin
            compare_from = 1.0e30;
            read_relocks(1'b0, failed);

            // ordinary events from the next but one on
            if (driver.calibration_last >= 0)
                driver.calibration_last = $rtoi(($realtime - driver.link_phase) / EVENT_NS) + 2;
            first_ordinary = driver.calibration_last + 1;
            $display("%0.1f ns: ordinary events from sent event %0d (%0.1f ns) on", $realtime, first_ordinary,
                     driver.event_time(first_ordinary));
            fail_layer(driver.calibration_last);
            $display("%0.1f ns: pair offsets%s", $realtime, pair_offsets());

            // A layer held at a false combination delivers again within 32
            // events of the first event that breaks it (specification, Link
            // receivers, Lock time), so the events from that one on must all
            // arrive whole. Their frames are compared, or those from two
            // events after the phase is acquired again, if that is later.
            bound_event = first_ordinary + relock_bound;
            bound_time = driver.event_time(bound_event);
            if (bound_time + EVENT_NS > $realtime)
                #(bound_time + EVENT_NS - $realtime);
            unlocked = 0;
            unlocked = unlocked_pairs();
            read_relocks(1'b1, l);
            failed = failed + l;
            relocked = 0;
            others = 0;
            for (l = 0; l < LAYERS; l = l + 1)
                if (relocks_after[l] != relocks_before[l] && l != failed_layer) begin
                    if (false_layers[l])
                        relocked = relocked + 1;
                    else
                        others = others + 1;
                end
            check("false frames lock a majority of the layers", failed == 0 && relocked > LAYERS / 2 && others == 0,
                  $sformatf("%0d layers with a second marker and %0d others relocked after the calibration, %0d relock reads failed",
                            relocked, others, failed));
            check("layers locked again 32 events after the calibration", unlocked == 0,
                  $sformatf("%0d pairs not locked after sent event %0d", unlocked, bound_event));
            $display("%0.1f ns: %0d layers relocked after the calibration, %0d pairs unlocked", $realtime,
                     relocked + others, unlocked);
            $display("%0.1f ns: pair offsets%s", $realtime, pair_offsets());

            while (dut.phase_acquired !== 1'b1 && $realtime < bound_time + 100000.0)
                #100.0;
            read_timing_registers();
            compare_from = bound_time;
            if (calibration_acquired + 2.0 * EVENT_NS > compare_from)
                compare_from = calibration_acquired + 2.0 * EVENT_NS;
            $display("%0.1f ns: phase last acquired at %0.1f ns, frames of events sent from %0.1f ns on are compared",
                     $realtime, calibration_acquired, compare_from);
        end
    endtask

    // ------------------------------------------------ configuration held

    // With +hold_configuration run control stays in the configuration state
    // after the tables are loaded, until every pair has locked and the phase
    // has been acquired. The layers of +blank_marker_layers (link driver)
    // send no marker until the first acquisition, which therefore comes from
    // the other layers alone, and send it again from the third event after.
    // A bx reset (+candidate_bx_reset_ns) or a loss of the bunch clock
    // (+candidate_bunch_loss_ns, as long as +bunch_loss_ns) is placed that
    // long after the first candidate offset that one of their pairs shows.
    localparam real HOLD_LIMIT_NS = 250000.0;
    real hold_start = -1.0;
    real candidate_time = -1.0;
    real bx_reset_fall = -1.0;

    always @(negedge dut.bx_reset)
        bx_reset_fall = $realtime;

    always #10.0
        if (hold_start > 0.0 && config_done_time < 0.0)
            check("outputs idle in the configuration state", tx_clk_out === 1'b0 && tx_data === 6'd0,
                  $sformatf("clock %b data %b", tx_clk_out, tx_data));

    // Once the run has started, a drop of the phase must idle the outputs
    // until it is acquired again. The framer sees the drop within a few
    // tx_sclk cycles and cuts the frame on the wire, so the check starts
    // 100 ns after it.
    always #10.0
        if (hold_start > 0.0 && config_done_time > 0.0 && dut.phase_acquired === 1'b0 && phase_drop > config_done_time &&
                $realtime > phase_drop + 100.0)
            check("outputs idle while the phase is taken again", tx_clk_out === 1'b0 && tx_data === 6'd0,
                  $sformatf("clock %b data %b, phase dropped at %0.1f ns", tx_clk_out, tx_data, phase_drop));

    function integer locked_pairs(input reg [LAYERS-1:0] layers);
        integer p;
        begin
            locked_pairs = 0;
            for (p = 0; p < PAIRS; p = p + 1)
                if (layers[p / 2])
                    locked_pairs = locked_pairs + (dut.pair_status[32 * p] === 1'b1);
        end
    endfunction

    function bit latency_as_designed(input integer figure);
        latency_as_designed = design_latency >= 0 ? figure == design_latency : figure > 0;
    endfunction

    task hold_sequence;
        reg [31:0] status;
        reg [LAYERS-1:0] blanked, others;
        reg [8:0] offsets [0:PAIRS-1];
        bit error, release_error;
        integer p, found, first_marker;
        real limit, planned;
        begin
            hold_start = $realtime;
            blanked = driver.blank_marker_layers;
            others = ~blanked;
            declare("outputs idle in the configuration state");
            declare("first acquisition in the configuration state");
            declare("every layer locks and the phase is acquired again");
            if (blanked != 0)
                declare("candidate offset after the markers return");
            if (candidate_bx_reset_ns >= 0.0)
                declare("bx reset from the first candidate as planned");
            if (candidate_bunch_loss_ns >= 0.0)
                declare("bunch clock loss from the first candidate as planned");

            // first acquisition, from the layers that send their markers
            limit = $realtime + HOLD_LIMIT_NS;
            while (dut.phase_acquired !== 1'b1 && $realtime < limit)
                #100.0;
            register_read(32'h0000_0008, status, error);
            read_timing_registers();
            check("first acquisition in the configuration state",
                  !error && status[2] && !status[8] && latency_as_designed(latency_register) &&
                  locked_pairs(others) == 2 * $countones(others) && locked_pairs(blanked) == 0,
                  $sformatf("status %h error %b, latency register %0d, %0d of %0d pairs with markers locked, %0d of the others",
                            status, error, latency_register, locked_pairs(others), 2 * $countones(others),
                            locked_pairs(blanked)));
            $display("%0.1f ns: first acquisition, status %h, %0d pairs locked", $realtime, status, locked_pairs(others));

            // markers back, then the first candidate of their pairs
            if (blanked != 0) begin
                first_marker = $rtoi(($realtime - driver.link_phase) / EVENT_NS) + 3;
                driver.blank_marker_last = first_marker - 1;
                if (driver.event_time(first_marker) > $realtime)
                    #(driver.event_time(first_marker) - $realtime);
                for (p = 0; p < PAIRS; p = p + 1)
                    offsets[p] = dut.pair_status[32 * p + 16 +: 9];
                $display("%0.1f ns: markers of layers %b sent from sent event %0d on, pair offsets%s", $realtime, blanked,
                         first_marker, pair_offsets());
                found = -1;
                limit = $realtime + HOLD_LIMIT_NS;
                while (found < 0 && $realtime < limit) begin
                    #2.0;
                    for (p = 0; p < PAIRS; p = p + 1)
                        if (found < 0 && blanked[p / 2] && dut.pair_status[32 * p + 16 +: 9] != 9'd0 &&
                                dut.pair_status[32 * p + 16 +: 9] != offsets[p])
                            found = p;
                end
                candidate_time = $realtime;
                check("candidate offset after the markers return", found >= 0,
                      $sformatf("no pair of layers %b showed a new candidate offset in %0.1f us", blanked,
                                HOLD_LIMIT_NS / 1000.0));
                if (found >= 0)
                    $display("%0.1f ns: pair %0d shows candidate offset %0d, %0d pairs locked", $realtime, found,
                             dut.pair_status[32 * found + 16 +: 9], locked_pairs({LAYERS{1'b1}}));

                // A run control write takes effect 4 ns after the second
                // falling edge of eth_clk from here, so it lands within 8 ns
                // of the plan.
                if (candidate_bx_reset_ns >= 0.0 && found >= 0) begin
                    planned = candidate_time + candidate_bx_reset_ns;
                    while ($realtime < planned - 12.0)
                        @(negedge eth_clk);
                    register_write(32'h0000_0004, 32'h0000_0101, error);
                    #(candidate_bx_reset_hold_ns);
                    register_write(32'h0000_0004, 32'h0000_0001, release_error);
                    while (dut.bx_reset !== 1'b0 && $realtime < planned + candidate_bx_reset_hold_ns + 1000.0)
                        #1.0;
                    check("bx reset from the first candidate as planned",
                          !error && !release_error && bx_reset_rise >= planned - 10.0 && bx_reset_rise <= planned + 10.0 &&
                          bx_reset_fall > bx_reset_rise,
                          $sformatf("asserted %0.1f ns after the candidate, released %0.1f ns later, planned %0.1f, errors %b %b",
                                    bx_reset_rise - candidate_time, bx_reset_fall - bx_reset_rise, candidate_bx_reset_ns,
                                    error, release_error));
                    $display("%0.1f ns: bx reset %0.1f ns after the candidate, %0.1f ns long, %0d pairs locked", $realtime,
                             bx_reset_rise - candidate_time, bx_reset_fall - bx_reset_rise, locked_pairs({LAYERS{1'b1}}));
                end
                if (candidate_bunch_loss_ns >= 0.0 && found >= 0) begin
                    loss_start = candidate_time + candidate_bunch_loss_ns;
                    loss_end = loss_start + bunch_loss_ns;
                    driver.bunch_stop_start = loss_start;
                    driver.bunch_stop_end = loss_end;
                    last_phase_reset = loss_start;
                    #(loss_end + 30.0 - $realtime);
                    check("bunch clock loss from the first candidate as planned",
                          edges_between(loss_start, loss_end) == 0 && edges_between(loss_start - 26.0, loss_start) >= 1 &&
                          edges_between(loss_end, loss_end + 30.0) >= 1,
                          $sformatf("%0d rising edges from %0.1f to %0.1f ns", edges_between(loss_start, loss_end), loss_start,
                                    loss_end));
                    $display("%0.1f ns: bunch clock lost from %0.1f to %0.1f ns, %0.1f ns after the candidate, %0d pairs locked",
                             $realtime, loss_start, loss_end, candidate_bunch_loss_ns, locked_pairs({LAYERS{1'b1}}));
                end
            end

            // every layer locked and the phase acquired again
            limit = $realtime + HOLD_LIMIT_NS;
            while ((unlocked_pairs() != 0 || dut.phase_acquired !== 1'b1) && $realtime < limit)
                #100.0;
            #2000.0;
            register_read(32'h0000_0008, status, error);
            read_timing_registers();
            check("every layer locks and the phase is acquired again",
                  !error && status[2] && !status[8] && unlocked_pairs() == 0 && latency_as_designed(latency_register),
                  $sformatf("status %h error %b, %0d pairs unlocked, latency register %0d", status, error, unlocked_pairs(),
                            latency_register));
            $display("%0.1f ns: every layer locked, status %h, pair offsets%s", $realtime, status, pair_offsets());
            leave_configuration();
        end
    endtask

    // ------------------------------------------ early configuration exit

    // Run control leaves the configuration state while the bunch clock, and
    // with it core_clk, is still absent. Status is then read until the table
    // check has run and the run has started or been refused. The check takes
    // 3,587 core_clk cycles, so its result must come that long after the last
    // release of the core reset.
    task early_exit_run;
        reg [31:0] identifier_read, control, status;
        bit error, status_error, write_error, checking_seen, result_seen;
        real bunch_start, result_time;
        begin
            declare("configuration state left while the core is in reset");
            declare("table check runs after the core reset");
            declare("run starts or is refused after the table check");
            if (bunch_clock_early) begin
                #1.0;
                driver.bunch_stop_end = 0.0;
            end
            wait (dut.eth_reset === 1'b0);
            repeat (16) @(negedge eth_clk);
            register_read(32'h0000_0000, identifier_read, error);
            register_read(32'h0000_0008, status, status_error);
            while (bunch_clock_early && status[18] !== 1'b0 && $realtime < 50000.0)
                register_read(32'h0000_0008, status, status_error);
            register_write(32'h0000_0004, {31'd0, stay_in_configuration}, write_error);
            register_read(32'h0000_0004, control, error);
            check("configuration state left while the core is in reset",
                  identifier_read == identifier && !status_error && !write_error && !error && status[18] && !status[1] &&
                  control == {31'd0, stay_in_configuration},
                  $sformatf("identifier %h, status %h before the write, run control %h, errors %b %b %b", identifier_read,
                            status, control, status_error, write_error, error));
            $display("%0.1f ns: run control written, status %h before", $realtime, status);

            #2000.0;
            bunch_start = $realtime;
            driver.bunch_stop_end = bunch_start;
            $display("%0.1f ns: bunch clock starts", $realtime);
            checking_seen = 1'b0;
            result_seen = 1'b0;
            while (!result_seen && $realtime < bunch_start + early_limit_us * 1000.0) begin
                register_read(32'h0000_0008, status, error);
                if (!error && status[7] && !checking_seen) begin
                    checking_seen = 1'b1;
                    $display("%0.1f ns: table check in progress, status %h", $realtime, status);
                end
                if (!error && checking_seen && !status[7] && (status[8] || (status[0] && status[9]))) begin
                    result_seen = 1'b1;
                    result_time = $realtime;
                    $display("%0.1f ns: table check over, status %h, %0.1f ns after the core reset", $realtime, status,
                             result_time - core_release);
                end
                #500.0;
            end
            check("table check runs after the core reset", checking_seen,
                  $sformatf("status bit 7 not seen in %0d us after the bunch clock started, status %h", early_limit_us, status));
            check("run starts or is refused after the table check",
                  result_seen && core_release > 0.0 && result_time - core_release >= 35870.0,
                  result_seen ? $sformatf("result %0.1f ns after the core reset, status %h", result_time - core_release, status)
                              : $sformatf("neither bit 8 nor bits 0 and 9 after the check in %0d us, status %h",
                                          early_limit_us, status));
            report();
        end
    endtask

    // ------------------------------------------------------------ sequence

    always @(dut.phase_acquired)
        $display("%0.1f ns: phase_acquired %b", $realtime, dut.phase_acquired);
    always @(dut.core_reset or dut.link_reset or dut.tx_reset or dut.bx_reset)
        $display("%0.1f ns: resets bx %b core %b link %b tx %b", $realtime, dut.bx_reset, dut.core_reset,
                 dut.link_reset, dut.tx_reset);

    always @(posedge dut.core_clk)
        if (lock_time < 0.0 && dut.pair_status !== {PAIRS*32{1'bx}}) begin : lock
            integer p, locked;
            locked = 0;
            for (p = 0; p < PAIRS; p = p + 1)
                locked = locked + (dut.pair_status[32 * p] === 1'b1);
            if (locked == PAIRS) begin
                lock_time = $realtime;
                $display("%0.1f ns: all 28 pairs locked", lock_time);
            end
        end

    initial begin
        read_settings();
        if ($value$plusargs("pll_lock_ns=%d", pll_lock_ns)) ;
        read_calibration_settings();
        if (early_exit) begin
            early_exit_run();
            forever #1000000.0;
        end
        declare("case complete");
        declare("register bus answers");
        declare("tables loaded without error");
        declare("tables read back");
        declare("cone radius and seed threshold set");
        declare("configuration state left");
        declare("table accepted");
        declare("table write refused outside the configuration state");
        declare("all 28 pairs lock");
        declare("event phase acquired");
        declare("latency register read");
        declare("frames match an event of the case");
        declare("frame marker");
        declare("frame CRC");
        // A failed layer leaves no frame that the model gives bit for bit.
        if (failed_layer < 0)
            declare("frame matches frames.hex");
        declare("event number steps by one");
        declare("latency the same for every event");
        declare("first input bit to first output bit at most 3,000 ns");
        if (outside_window)
            declare("first marker bit outside the exact window");
        else
            declare("latency equals the latency register");
        declare("one frame per event, none dropped");
        declare("all wanted events compared");
        if (bunch_loss_after >= 0 || candidate_bunch_loss_ns >= 0.0) begin
            declare("outputs idle while the bunch clock is lost");
            declare("frames resume after the bunch clock loss");
        end
        if (pll_b_unlock_after >= 0)
            declare("frames resume after the PLL B relock");
        read_disturbance_settings();
        if (disturbance_count > 0 || disturbance_settings_bad)
            declare("disturbance settings read");
        if (pll_b_unlock_after >= 0 || disturbed(LINK_RESET) || disturbed(CORE_LINK_RESET))
            declare("event number kept through resets that keep the phase");
        if (disturbed(BUNCH_GAP)) begin
            declare("bunch clock gap as planned");
            declare("latency kept after a bunch clock gap");
        end
        if (disturbed(BX_RESET))
            declare("latency register keeps its figure after a bx reset");
        if (hold_configuration && disturbed(BX_RESET))
            declare("outputs idle while the phase is taken again");
        if (disturbed(LINK_GAP)) begin
            declare("link gap as planned");
            declare("layers relock after a link gap");
            declare("event number counts the slots across a link gap");
            declare("latency and register at the design figure after a link gap");
        end
        if (disturbed(LINK_GAP) || failed_layer >= 0)
            declare("lost layers flagged and empty, the others as in the model");
        if (crc_burst_layers != 0) begin
            declare("CRC burst layers lost their lock and relocked");
            declare("frames compared after the burst layers returned");
        end
        if (failed_layer >= 0) begin
            declare("failed layer flagged and empty in every frame");
            declare("latency and register at the design figure with a failed layer");
        end
        if (phase_kept)
            declare("event phase kept after the first acquisition");
        if (disturbance_count > 0) begin
            declare("latency register unchanged after a disturbance");
            declare("frames resume after each disturbance");
        end

        wait (driver.ready);
        read_case();
        check("case complete", case_complete(), "case files missing, short or unreadable");
        if (!case_complete())
            finish();
        if (dead_bunch) begin
            driver.bunch_stop_start = 0.0;
            driver.bunch_stop_end = 1.0e12;
        end
        if (dead_pair >= 0) begin
            driver.disturb_pair = dead_pair;
            driver.disturb_start = 0.0;
            driver.disturb_end = 1.0e12;
        end
        calibration_setup();
        if (!$test$plusargs("links_after_configuration"))
            driver.go = 1'b1;

        configure();
        driver.go = 1'b1;
        if (hold_configuration)
            hold_sequence();
        check_run_started();

        // links locked, phase acquired
        while (lock_time < 0.0 && $realtime < config_done_time + 200000.0)
            #100.0;
        check("all 28 pairs lock", lock_time > 0.0, "not every pair locked by 200 us after the configuration");
        while (dut.phase_acquired !== 1'b1 && $realtime < config_done_time + 250000.0)
            #100.0;
        check("event phase acquired", dut.phase_acquired === 1'b1, "no acquisition by 250 us after the configuration");
        acquired_time = $realtime;
        read_timing_registers();
        compare_from = (lock_time > config_done_time ? lock_time : config_done_time) + 2.0 * EVENT_NS;
        if (acquired_time + 2.0 * EVENT_NS > compare_from)
            compare_from = acquired_time + 2.0 * EVENT_NS;
        $display("%0.1f ns: frames of events sent from %0.1f ns on are compared", $realtime, compare_from);
        if (calibration_events > 0)
            calibration_sequence();
        else
            fail_layer($rtoi((acquired_time - driver.link_phase) / EVENT_NS));

        // the disturbance, then the rest of the run
        if (bunch_loss_after >= 0) begin
            while (frames_compared < bunch_loss_after && $realtime < run_limit_us * 1000.0)
                #100.0;
            loss_start = $realtime + 100.0;
            loss_end = loss_start + bunch_loss_ns;
            driver.bunch_stop_start = loss_start;
            driver.bunch_stop_end = loss_end;
            last_phase_reset = loss_start;
            $display("%0.1f ns: bunch clock stopped until %0.1f ns", loss_start, loss_end);
            #(bunch_loss_ns + 200.0);
            while (dut.phase_acquired !== 1'b0 && $realtime < loss_end + 2000.0)
                #10.0;
            while (dut.phase_acquired !== 1'b1 && $realtime < loss_end + 100000.0)
                #10.0;
            acquired_time = $realtime;
            $display("%0.1f ns: event phase acquired again", $realtime);
            #20000.0;
            read_timing_registers();
        end
        if (pll_b_unlock_after >= 0) begin
            while (frames_compared < pll_b_unlock_after && $realtime < run_limit_us * 1000.0)
                #100.0;
            unlock_start = $realtime;
            $display("%0.1f ns: PLL B loses lock for %0.1f ns", $realtime, pll_b_unlock_ns);
            dut.clocks.pll_b.unlock_request = 1'b1;
            #(pll_b_unlock_ns);
            dut.clocks.pll_b.unlock_request = 1'b0;
            while (dut.pll_b_locked !== 1'b1 && $realtime < unlock_start + 100000.0)
                #10.0;
            $display("%0.1f ns: PLL B locked again", $realtime);
            #20000.0;
            read_timing_registers();
        end
        run_disturbances();

        while (frames_compared < events_wanted && $realtime < run_limit_us * 1000.0)
            #100.0;
        finish();
    end

    task finish;
        begin
            check("all wanted events compared", frames_compared >= events_wanted,
                  $sformatf("%0d of %0d events compared", frames_compared, events_wanted));
            count_frames();
            if (bunch_loss_after >= 0 || candidate_bunch_loss_ns >= 0.0)
                check("frames resume after the bunch clock loss", frames_after_loss >= 8,
                      $sformatf("%0d frames compared after the loss", frames_after_loss));
            if (pll_b_unlock_after >= 0)
                check("frames resume after the PLL B relock", frames_after_unlock >= 8,
                      $sformatf("%0d frames compared after the relock", frames_after_unlock));
            if (phase_kept)
                check("event phase kept after the first acquisition", acquired_time > 0.0 && dut.phase_acquired === 1'b1,
                      $sformatf("phase_acquired %b at the end, %0d drops", dut.phase_acquired, phase_drops));
            if (crc_burst_layers != 0)
                check("frames compared after the burst layers returned", frames_after_return >= RETURN_FRAMES,
                      burst_return > 0.0 ? $sformatf("%0d frames, %0d needed", frames_after_return, RETURN_FRAMES)
                                         : "the burst layers never returned, or no bx reset started the burst");
            $display("frames: %0d decoded, %0d compared, %0d matching, %0d with lost layers, %0d skipped, %0d partial",
                     frames_seen, frames_compared, frames_matching, frames_with_lost_layers, frames_skipped, partial_frames);
            $display("sent events compared: %0d to %0d", first_compared_event, last_compared_event);
            if (frames_after_bx_reset > 0)
                $display("frames compared after the last bx reset: %0d", frames_after_bx_reset);
            if (crc_burst_layers != 0)
                $display("frames compared after the burst layers returned: %0d", frames_after_return);
            for (i = 0; i < mismatch_count && i < 64; i = i + 1)
                $display("frame of sent event %0d (case event %0d, %0.1f ns) differs", mismatch_events[i],
                         mismatch_events[i] % case_events, driver.event_time(mismatch_events[i]));
            if (first_latency >= 0)
                $display("latency: %0d to %0d crossings, register %0d, compared with the register on %0d frames, input phase %0.2f to %0.2f ns",
                         latency_min, latency_max, latency_register, register_compared, phase_min, phase_max);
            else
                $display("latency: not measured");
            if (elapsed_max > 0.0)
                $display("first input bit to first output bit: %0.1f to %0.1f ns with the output delay",
                         elapsed_min, elapsed_max);
            $display("run ends at %0.1f ns", $realtime);
            report();
        end
    endtask

    initial begin
        wait (settings_read);
        #(run_limit_us * 1000.0 + 50000.0);
        check("all wanted events compared", 1'b0, "run timed out");
        finish();
    end

endmodule
