// Trigger path: 14 layer clusterers, the sorter, cone linkers A and B and finalize
//
// Every stage starts at a fixed cycle of its own domain's event slot and never
// waits on data. The sorter starts at DONE_CYCLE of the core slot and commits
// each event to the linker that takes the next link slot, linker A and B taking
// turns. Finalize writes each frame into the framer buffer as soon as its table
// is ready and commits it with the first word pair, so the framer reads at a
// fixed tx phase while the rest of the frame is still being written. An event
// that a core reset or a missing commit may have damaged is never committed,
// so its slot idles.
module trigger_path #(
    // Development builds only: layers from CLUSTER_LAYERS up get no
    // clusterer and publish empty lists, so that a smaller image can be
    // placed. Every release and every test uses 14.
    parameter integer CLUSTER_LAYERS = 14
) (
    // cell streams
    input  wire             core_clk,
    input  wire             core_reset,
    input  wire             core_event_start,
    input  wire [13:0]      cell_valid,
    input  wire [13:0]      cell_first,
    input  wire [14*5-1:0]  cell_slot,
    input  wire [14*9-1:0]  cell_address,
    input  wire [14*8-1:0]  cell_energy,
    input  wire [13:0]      layer_verdict,
    input  wire [14*3-1:0]  layer_flags,

    // geometry tables and run state, core_clk
    input  wire [13:0]      geometry_write_enable,
    input  wire [10:0]      geometry_write_address,
    input  wire [14*32-1:0] geometry_write_data,
    input  wire [13:0]      geometry_read_enable,
    output wire [14*32-1:0] geometry_read_data,
    input  wire             configuration,
    output reg              running,
    output reg              checking,
    output reg              table_error,
    output reg              run_refused,
    output reg              output_enable,

    // linkers and finalize
    input  wire             link_clk,
    input  wire             link_reset,
    input  wire             link_event_start,
    input  wire [23:0]      event_number,
    input  wire [10:0]      cone_radius,
    input  wire [12:0]      seed_threshold,
    input  wire             electron_write_enable,
    input  wire [11:0]      electron_write_address,
    input  wire             electron_write_data,
    input  wire [11:0]      electron_read_address,
    output wire             electron_read_data,

    // framer buffer, link_clk
    output wire             frame_write_enable,
    output wire [6:0]       frame_write_address,
    output wire [47:0]      frame_write_data,
    output wire             frame_write_commit
);

`include "rtl/top/trigger_schedule.vh"

    localparam LAYERS = 14;

    // ------------------------------------------------------------ core slot

    reg  [6:0] core_count;
    wire [6:0] core_cycle = core_event_start ? 7'd0 : core_count;
    wire       sort_start = core_cycle == DONE_CYCLE[6:0];

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            core_count <= 7'd127;
        else if (core_event_start)
            core_count <= 7'd1;
        else if (core_count != 7'd127)
            core_count <= core_count + 1'b1;

    // ------------------------------------------------------- table check

    // The check starts when run control leaves the configuration state. Its
    // result is cleared only by the next configuration, so a core reset in a
    // run keeps the run going with the tables it has. A core reset during the
    // check stops the clusterers' check units, so the check starts again in
    // the second cycle after the release. The edge detector starts in the
    // configuration state, as run control and the configuration input's
    // synchronizer do, so a state left before core_clk first runs still
    // starts the check.
    wire [LAYERS-1:0] check_done;
    wire [LAYERS-1:0] check_error;
    reg               configuration_previous = 1'b1;
    reg  [LAYERS-1:0] checked_layers = {LAYERS{1'b0}};
    reg               core_released = 1'b1;
    reg               check_restart = 1'b0;
    wire              check_enter = configuration_previous && !configuration;
    wire              check_start = check_enter || check_restart;
    wire [LAYERS-1:0] checked_now = checked_layers | check_done;

    initial running = 1'b0;
    initial checking = 1'b0;
    initial table_error = 1'b0;
    initial run_refused = 1'b0;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            core_released <= 1'b1;
        else
            core_released <= 1'b0;

    always @(posedge core_clk) begin
        configuration_previous <= configuration;
        check_restart <= core_released && !core_reset && checking && !configuration;
        if (configuration) begin
            checking <= 1'b0;
            running <= 1'b0;
            run_refused <= 1'b0;
        end else if (check_start) begin
            checking <= 1'b1;
            checked_layers <= {LAYERS{1'b0}};
            table_error <= 1'b0;
        end else if (checking && !core_reset) begin
            checked_layers <= checked_now;
            if (&checked_now) begin
                checking <= 1'b0;
                running <= !(|check_error);
                table_error <= |check_error;
                run_refused <= |check_error;
            end
        end
    end

    // Output enable
    // Events whose cells came while the check held the geometry read ports
    // were clustered wrongly. The first good event has its verdict in the
    // slot of the second strobe after the check ends, and its frame is
    // decided 2,175 ns after that slot's event edge. The enable rises with
    // the fifth strobe, 1,850 ns after that edge, which is after the decision
    // of the event before it (1,575 ns).
    localparam integer ENABLE_STROBES = 5;

    reg [2:0] enable_count = 3'd0;

    always @(posedge core_clk) begin
        if (!running || configuration) begin
            enable_count <= 3'd0;
            output_enable <= 1'b0;
        end else if (core_event_start && !output_enable) begin
            enable_count <= enable_count + 1'b1;
            output_enable <= enable_count == 3'(ENABLE_STROBES - 1);
        end
    end

    initial output_enable = 1'b0;

    // -------------------------------------------------------- clusterers

    wire [LAYERS-1:0]     cluster_done;
    wire [LAYERS-1:0]     cluster_reject;
    wire [LAYERS*6-1:0]   cluster_count;
    wire [LAYERS*13-1:0]  layer_sum;
    wire [LAYERS*5-1:0]   rank_address;
    wire [LAYERS*13-1:0]  rank_energy;
    wire [LAYERS*138-1:0] rank_record;

    // Flags come with the verdict and go to the sorter with cluster_done.
    // When the clusterer takes longer than a slot, the next verdict has come
    // in between, so the flags are kept one verdict longer.
    localparam integer FLAG_DEPTH = (CLUSTER_LATENCY - 1) / 60;

    wire [LAYERS*3-1:0]  link_flags;

    // The layer number goes into the record here and not by parameter, so
    // the 14 clusterers are one module, which synthesis maps only once. The
    // sorter reads records of valid ranks only.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [LAYERS*138-1:0] unit_record;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar layer;
    generate
        for (layer = 0; layer < LAYERS; layer = layer + 1) begin : cluster
            if (layer < CLUSTER_LAYERS) begin : built
            cluster_layer unit (
                .clk(core_clk),
                .rst(core_reset),
                .cell_valid(cell_valid[layer]),
                .cell_first(cell_first[layer]),
                .cell_slot(cell_slot[5*layer +: 5]),
                .cell_address(cell_address[9*layer +: 9]),
                .cell_energy(cell_energy[8*layer +: 8]),
                .layer_verdict(layer_verdict[layer]),
                .layer_flags(layer_flags[3*layer +: 3]),
                .cluster_done(cluster_done[layer]),
                .cluster_reject(cluster_reject[layer]),
                .cluster_count(cluster_count[6*layer +: 6]),
                .layer_sum(layer_sum[13*layer +: 13]),
                .rank_address(rank_address[5*layer +: 5]),
                .rank_energy(rank_energy[13*layer +: 13]),
                .rank_record(unit_record[138*layer +: 138]),
                .table_write_enable(geometry_write_enable[layer]),
                .table_write_address(geometry_write_address),
                .table_write_data(geometry_write_data[32*layer +: 32]),
                .table_read_enable(geometry_read_enable[layer]),
                .table_read_address(geometry_write_address),
                .table_read_data(geometry_read_data[32*layer +: 32]),
                .check_start(check_start),
                .check_done(check_done[layer]),
                .check_error(check_error[layer])
            );
            end else begin : empty
                assign cluster_done[layer] = cluster_done[0];
                assign cluster_reject[layer] = 1'b0;
                assign cluster_count[6*layer +: 6] = 6'd0;
                assign layer_sum[13*layer +: 13] = 13'd0;
                assign rank_energy[13*layer +: 13] = 13'd0;
                assign unit_record[138*layer +: 138] = 138'd0;
                assign geometry_read_data[32*layer +: 32] = 32'd0;
                assign check_done[layer] = check_done[0];
                assign check_error[layer] = 1'b0;
            end

            reg [2:0] flags_held [0:FLAG_DEPTH];

            always @(posedge core_clk)
                if (layer_verdict[layer]) begin
                    flags_held[0] <= layer_flags[3*layer +: 3];
                    for (integer stage = 1; stage <= FLAG_DEPTH; stage = stage + 1)
                        flags_held[stage] <= flags_held[stage-1];
                end

            // A rejected cell order goes out as the payload flag, which the
            // clusterer raises only for a verdict without flags.
            assign link_flags[3*layer +: 3] = flags_held[FLAG_DEPTH] | {2'b00, cluster_reject[layer]};
            assign rank_record[138*layer +: 138] = {layer[3:0], unit_record[138*layer +: 134]};
        end
    endgenerate

    // ---------------------------------------------------- core abort level

    // A core reset may cut the sorter's record stream after its commit, and
    // after the release every clusterer zeroes its cell map for MAP_CLEAR
    // cycles and publishes the events that meet the clear as empty. The abort
    // level is set by the reset and cleared when the sorter starts the first
    // event whose cells all came after the clear. Counting the first strobe
    // after the release as slot 1, that event has its verdict in slot
    // CLEAN_SLOT and is sorted after strobe CLEAN_STROBES. Every linker event
    // that sees the level is dropped. MAP_CLEAR must follow the clusterer.
    localparam integer MAP_CLEAR = 512;
    localparam integer CLEAN_SLOT = 2 + (MAP_CLEAR - VERDICT_CYCLE + 58) / 60;
    localparam integer CLEAN_STROBES = CLEAN_SLOT + (VERDICT_CYCLE + CLUSTER_LATENCY) / 60;

    reg [3:0] strobes_since_reset;
    reg       core_abort;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            strobes_since_reset <= 4'd0;
            core_abort <= 1'b1;
        end else begin
            if (core_event_start && strobes_since_reset != 4'd15)
                strobes_since_reset <= strobes_since_reset + 1'b1;
            if (sort_start && strobes_since_reset >= CLEAN_STROBES[3:0])
                core_abort <= 1'b0;
        end

    // ------------------------------------------------------------ sorter

    // Each event goes to the linker that takes the next link slot after the
    // commit, and each linker's buffer halves take turns.
    reg        next_linker_link;
    wire       next_linker;
    reg  [1:0] buffer_half;

    sync_level linker_sync (.clock(core_clk), .level_in(next_linker_link), .level_out(next_linker));

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            buffer_half <= 2'b00;
        else if (sort_start)
            buffer_half[next_linker] <= ~buffer_half[next_linker];

    wire [1:0]   input_write_enable;
    wire [13:0]  input_write_address;
    wire [275:0] input_write_data;
    wire [1:0]   input_header_write;
    wire [240:0] input_header_data;
    wire [1:0]   input_commit;

    sorter sort (
        .clk(core_clk),
        .reset(core_reset),
        .cluster_done(sort_start),
        .event_slot({buffer_half[next_linker], next_linker}),
        .cluster_count(cluster_count),
        .layer_sum(layer_sum),
        .link_flags(link_flags),
        .rank_address(rank_address),
        .rank_energy(rank_energy),
        .rank_record(rank_record),
        .input_write_enable(input_write_enable),
        .input_write_address(input_write_address),
        .input_write_data(input_write_data),
        .input_header_write(input_header_write),
        .input_header_data(input_header_data),
        .input_commit(input_commit)
    );

    // ----------------------------------------------------------- linkers

    always @(posedge link_clk or posedge link_reset)
        if (link_reset)
            next_linker_link <= 1'b0;
        else if (link_event_start)
            next_linker_link <= ~next_linker_link;

    wire [1:0]   linker_start = {link_event_start && next_linker_link, link_event_start && !next_linker_link};
    wire [11:0]  table_read_address;
    wire [323:0] table_read_data;
    wire [1:0]   table_ready;
    wire [13:0]  table_entry_count;
    wire [33:0]  table_unlinked_sum;
    wire [13:0]  table_unlinked_count;
    wire [481:0] table_header;
    wire [1:0]   table_input_late;
    wire [1:0]   energy_write;
    wire [11:0]  energy_index;
    wire [33:0]  energy_value;
    wire [5:0]   final_read_address;

    genvar linker;
    generate
        for (linker = 0; linker < 2; linker = linker + 1) begin : link
            assign table_read_address[6*linker +: 6] = final_read_address;

            cone_linker unit (
                .core_clk(core_clk),
                .core_reset(core_reset),
                .input_write_enable(input_write_enable[linker]),
                .input_write_address(input_write_address[7*linker +: 7]),
                .input_write_data(input_write_data[138*linker +: 138]),
                .input_header_write(input_header_write[linker]),
                .input_header_data(input_header_data),
                .input_commit(input_commit[linker]),
                .link_clk(link_clk),
                .link_reset(link_reset),
                .event_start(linker_start[linker]),
                .cone_radius(cone_radius),
                .seed_threshold(seed_threshold),
                .table_read_address(table_read_address[6*linker +: 6]),
                .table_read_data(table_read_data[162*linker +: 162]),
                .table_ready(table_ready[linker]),
                .table_entry_count(table_entry_count[7*linker +: 7]),
                .table_unlinked_sum(table_unlinked_sum[17*linker +: 17]),
                .table_unlinked_count(table_unlinked_count[7*linker +: 7]),
                .table_header(table_header[241*linker +: 241]),
                .table_input_late(table_input_late[linker]),
                .energy_write(energy_write[linker]),
                .energy_index(energy_index[6*linker +: 6]),
                .energy_value(energy_value[17*linker +: 17])
            );
        end
    endgenerate

    // ------------------------------------------------------ lost events

    // A linker event is lost when the abort level was seen at any time from
    // its start to its table, when its commit came late, or when it is one of
    // the first four link slots after a link reset, which clears the linkers'
    // pending commits and the turn. Finalize still writes a lost event, but
    // its commit is held back, so the framer idles for that slot.
    wire abort_seen;

    sync_level abort_sync (.clock(link_clk), .level_in(core_abort), .level_out(abort_seen));

    reg [2:0] link_settle;
    reg [1:0] event_abort;
    reg [FINAL_LATENCY-1:0] lost_delay;
    wire      link_fresh = link_settle != 3'd4;
    wire      table_lost = |(table_ready & (event_abort | table_input_late)) || abort_seen;

    always @(posedge link_clk or posedge link_reset)
        if (link_reset) begin
            link_settle <= 3'd0;
            event_abort <= 2'b11;
            lost_delay <= {FINAL_LATENCY{1'b0}};
        end else begin
            if (link_event_start && link_fresh)
                link_settle <= link_settle + 1'b1;
            for (integer x = 0; x < 2; x = x + 1)
                if (linker_start[x])
                    event_abort[x] <= abort_seen || link_fresh;
                else if (abort_seen)
                    event_abort[x] <= 1'b1;
            lost_delay <= {lost_delay[FINAL_LATENCY-2:0], table_ready != 2'b00 && table_lost};
        end

    wire final_commit;

    assign frame_write_commit = final_commit && !lost_delay[FINAL_LATENCY-1];

    // ---------------------------------------------------------- finalize

    finalize #(.COMMIT_PAIR(0)) final_unit (
        .clk(link_clk),
        .reset(link_reset),
        .energy_write(energy_write),
        .energy_index(energy_index),
        .energy_value(energy_value),
        .table_ready(table_ready),
        .table_read_address(final_read_address),
        .table_read_data(table_read_data),
        .table_entry_count(table_entry_count),
        .table_unlinked_sum(table_unlinked_sum),
        .table_unlinked_count(table_unlinked_count),
        .table_header(table_header),
        .event_number(event_number),
        .table_write_enable(electron_write_enable),
        .table_write_address(electron_write_address),
        .table_write_data(electron_write_data),
        .electron_read_address(electron_read_address),
        .electron_read_data(electron_read_data),
        .frame_write_enable(frame_write_enable),
        .frame_write_address(frame_write_address),
        .frame_write_data(frame_write_data),
        .frame_write_commit(final_commit)
    );

`ifndef SYNTHESIS
    // ------------------------------------------------- schedule checks

    // Every strobe of the path must come at its fixed cycle. Each unit's own
    // latency is checked always, and the places in the slot only after two
    // slots of regular length and inside the regular length of the current
    // one, because a shift of the event phase lengthens one slot of each
    // domain. The strobe cycle that ends a slot of any other length is
    // skipped too, since the count of regular slots clears only after it.
    reg [LAYERS-1:0] verdict_delay [0:CLUSTER_LATENCY-1];
    reg [SORT_LATENCY-1:0] sort_delay = {SORT_LATENCY{1'b0}};
    reg [1:0] linker_delay [0:SORT_LATENCY-1];
    integer core_regular = 0;
    wire    core_checked = core_regular >= 2 && (core_event_start ? core_count == 7'd60 : core_cycle < 7'd60);

    always @(posedge core_clk)
        if (core_reset)
            core_regular <= 0;
        else if (core_event_start)
            core_regular <= core_count == 7'd60 ? core_regular + 1 : 0;

    initial
        for (integer n = 0; n < CLUSTER_LATENCY; n = n + 1)
            verdict_delay[n] = {LAYERS{1'b0}};

    always @(posedge core_clk) begin
        verdict_delay[0] <= core_reset ? {LAYERS{1'b0}} : layer_verdict;
        for (integer n = 1; n < CLUSTER_LATENCY; n = n + 1)
            verdict_delay[n] <= core_reset ? {LAYERS{1'b0}} : verdict_delay[n-1];
        sort_delay <= core_reset ? {SORT_LATENCY{1'b0}} : {sort_delay[SORT_LATENCY-2:0], sort_start};
        linker_delay[0] <= next_linker ? 2'b10 : 2'b01;
        for (integer n = 1; n < SORT_LATENCY; n = n + 1)
            linker_delay[n] <= linker_delay[n-1];

        if (!core_reset) begin
            for (integer l = 0; l < LAYERS; l = l + 1)
                if (layer_verdict[l] && core_cycle != VERDICT_CYCLE[6:0] && core_checked)
                    $error("trigger_path: layer %0d verdict in core cycle %0d, expected %0d", l, core_cycle,
                           VERDICT_CYCLE);
            if (cluster_done != verdict_delay[CLUSTER_LATENCY-1])
                $error("trigger_path: cluster_done %b, verdicts %0d cycles before %b", cluster_done,
                       CLUSTER_LATENCY, verdict_delay[CLUSTER_LATENCY-1]);
            if (cluster_done != {LAYERS{1'b0}} && !sort_start && core_checked)
                $error("trigger_path: cluster_done in core cycle %0d, the sorter starts in %0d", core_cycle,
                       DONE_CYCLE);
            if (input_commit != (sort_delay[SORT_LATENCY-1] ? linker_delay[SORT_LATENCY-1] : 2'b00))
                $error("trigger_path: sorter commit %b, expected %b", input_commit,
                       sort_delay[SORT_LATENCY-1] ? linker_delay[SORT_LATENCY-1] : 2'b00);
        end
    end

    // Each linker's table is ready in the cycle in which that linker starts
    // its next event, and finalize commits FINAL_LATENCY cycles later. Once
    // both paths have run a few regular slots, every linker event must find
    // its commit.
    reg [FINAL_LATENCY-1:0] ready_delay = {FINAL_LATENCY{1'b0}};
    integer link_slots = 0;
    integer link_count = 0;
    wire    link_checked = link_slots > 3 && (link_event_start ? link_count == 36 : link_count < 36);

    always @(posedge link_clk) begin
        ready_delay <= link_reset ? {FINAL_LATENCY{1'b0}} : {ready_delay[FINAL_LATENCY-2:0], table_ready != 2'b00};
        link_count <= link_event_start ? 1 : link_count + 1;
        if (link_reset || core_reset)
            link_slots <= 0;
        else if (link_event_start)
            link_slots <= link_count == 36 ? link_slots + 1 : 0;
        if (!link_reset) begin
            if ((table_ready & ~linker_start) != 2'b00 && link_checked)
                $error("trigger_path: table_ready %b outside its linker's start %b", table_ready, linker_start);
            if ((table_ready & table_input_late) != 2'b00 && link_slots > 6)
                $error("trigger_path: linker input late %b after %0d link slots", table_input_late, link_slots);
            if (final_commit != ready_delay[FINAL_LATENCY-1])
                $error("trigger_path: finalize commit %b, table ready %0d cycles before %b", final_commit,
                       FINAL_LATENCY, ready_delay[FINAL_LATENCY-1]);
        end
    end
`endif

endmodule
