// Stand-in for rx_links in the equivalence run: the receive logic of a
// reference commit runs beside the current one on the same samples, and
// every output and register read is compared in every cycle.
module rx_links #(
    parameter WINDOW_END = 3
) (
    input  wire [27:0]      rx_data,
    input  wire             rx_clk_in,
    input  wire             rx_reset,
    input  wire             core_clk,
    input  wire             core_reset,
    input  wire             core_event_start,

    output wire             rx_sclk,
    output wire [13:0]      layer_frame_done,
    output wire [13:0]      cell_valid,
    output wire [13:0]      cell_first,
    output wire [14*5-1:0]  cell_slot,
    output wire [14*9-1:0]  cell_address,
    output wire [14*8-1:0]  cell_energy,
    output wire [13:0]      layer_verdict,
    output wire [14*3-1:0]  layer_flags,
    output wire [28*32-1:0] pair_status,
    output wire [28*32-1:0] pair_alignment_errors,
    output wire [14*32-1:0] layer_crc_errors,
    output wire [14*32-1:0] layer_relocks
);

    wire eclk_stop, divider_reset;
    wire [1:0] rx_eclk;

    ECLKSYNCB bank6_sync (.ECLKI(rx_clk_in), .STOP(eclk_stop), .ECLKO(rx_eclk[0]));
    ECLKSYNCB bank7_sync (.ECLKI(rx_clk_in), .STOP(eclk_stop), .ECLKO(rx_eclk[1]));

    CLKDIVF #(.DIV("2.0")) divider (
        .CLKI(rx_eclk[0]), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(rx_sclk)
    );

    wire [28*4-1:0] rx_words;
    wire [27:0]     delay_loadn, delay_move;

    genvar p;
    generate
        for (p = 0; p < 28; p = p + 1) begin : pair
            wire delayed;

            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
                .A(rx_data[p]), .LOADN(delay_loadn[p]), .MOVE(delay_move[p]),
                .DIRECTION(1'b0), .Z(delayed), .CFLAG()
            );

            IDDRX2F capture (
                .D(delayed), .SCLK(rx_sclk), .ECLK(rx_eclk[p < 16 ? 0 : 1]),
                .RST(divider_reset), .ALIGNWD(1'b0),
                .Q0(rx_words[4*p+3]), .Q1(rx_words[4*p+2]),
                .Q2(rx_words[4*p+1]), .Q3(rx_words[4*p])
            );
        end
    endgenerate

    // current logic, which drives the primitives and the testbench
    rx_logic #(.WINDOW_END(WINDOW_END)) receive (
        .rx_sclk(rx_sclk), .rx_reset(rx_reset), .rx_config_reset(1'b0), .rx_words(rx_words),
        .delay_loadn(delay_loadn), .delay_move(delay_move),
        .eclk_stop(eclk_stop), .divider_reset(divider_reset),
        .core_clk(core_clk), .core_reset(core_reset), .core_event_start(core_event_start),
        .layer_frame_done(layer_frame_done),
        .cell_valid(cell_valid), .cell_first(cell_first), .cell_slot(cell_slot),
        .cell_address(cell_address), .cell_energy(cell_energy),
        .layer_verdict(layer_verdict), .layer_flags(layer_flags),
        .pair_status(pair_status), .pair_alignment_errors(pair_alignment_errors),
        .layer_crc_errors(layer_crc_errors), .layer_relocks(layer_relocks)
    );

    // reference logic on the same samples
    wire [27:0]     reference_loadn, reference_move;
    wire            reference_stop, reference_divider_reset;
    wire [13:0]     reference_frame_done, reference_valid, reference_first, reference_verdict;
    wire [14*5-1:0] reference_slot;
    wire [14*9-1:0] reference_address;
    wire [14*8-1:0] reference_energy;
    wire [14*3-1:0] reference_flags;
    wire [28*32-1:0] reference_status, reference_alignment;
    wire [14*32-1:0] reference_crc, reference_relocks;

    rx_logic_reference #(.WINDOW_END(WINDOW_END)) reference (
        .rx_sclk(rx_sclk), .rx_reset(rx_reset), .rx_words(rx_words),
        .delay_loadn(reference_loadn), .delay_move(reference_move),
        .eclk_stop(reference_stop), .divider_reset(reference_divider_reset),
        .core_clk(core_clk), .core_reset(core_reset), .core_event_start(core_event_start),
        .layer_frame_done(reference_frame_done),
        .cell_valid(reference_valid), .cell_first(reference_first), .cell_slot(reference_slot),
        .cell_address(reference_address), .cell_energy(reference_energy),
        .layer_verdict(reference_verdict), .layer_flags(reference_flags),
        .pair_status(reference_status), .pair_alignment_errors(reference_alignment),
        .layer_crc_errors(reference_crc), .layer_relocks(reference_relocks)
    );

    // Register reads at random addresses. The reference block answers one
    // cycle after its request and the current one two cycles after, so the
    // reference gets each request a cycle late and both sample the buses in
    // the same cycle. The slice sends no request into a reset and drops the
    // answer to one that a reset cuts, so reads keep clear of rx_reset.
    reg        read_valid = 1'b0, read_valid_late = 1'b0;
    reg  [4:0] reset_seen = 5'h1F;
    reg        read_write = 1'b0;
    reg [31:0] read_address = 32'd0;
    integer    read_gap = 0;
    integer    reads = 0;

    always @(posedge rx_sclk) begin
        read_valid <= 1'b0;
        read_valid_late <= read_valid;
        reset_seen <= {reset_seen[3:0], rx_reset};
        if (read_gap > 0 || rx_cycles < 64 || reset_seen != 5'd0)
            read_gap <= read_gap - 1;
        else begin
            read_valid <= 1'b1;
            read_write <= ($random & 63) == 0;
            case ($random & 7)
                0: read_address <= $random;
                1: read_address <= {$random} & 32'h3FF;
                default: read_address <= 32'h100 + ({$random} & 32'h2FC);
            endcase
            read_gap <= 3 + ({$random} & 7);
            reads <= reads + 1;
        end
    end

    wire        current_done, reference_done, current_error, reference_error;
    wire [31:0] current_data, reference_data;

    rx_registers current_registers (
        .clock(rx_sclk), .reset(rx_reset), .local_valid(read_valid), .local_write(read_write),
        .local_address(read_address), .local_done(current_done), .local_read_data(current_data),
        .local_error(current_error), .pair_status(pair_status),
        .pair_alignment_errors(pair_alignment_errors), .layer_crc_errors(layer_crc_errors),
        .layer_relocks(layer_relocks)
    );

    rx_registers_reference reference_registers (
        .clock(rx_sclk), .reset(rx_reset), .local_valid(read_valid_late), .local_write(read_write),
        .local_address(read_address), .local_done(reference_done), .local_read_data(reference_data),
        .local_error(reference_error), .pair_status(reference_status),
        .pair_alignment_errors(reference_alignment), .layer_crc_errors(reference_crc),
        .layer_relocks(reference_relocks)
    );

    // comparison
    integer mismatches = 0;
    integer rx_cycles = 0, core_cycles = 0;

    task report(input [8*24-1:0] what);
        begin
            mismatches = mismatches + 1;
            if (mismatches <= 20)
                $display("rx_equivalence: MISMATCH %0s at %0.1f ns", what, $realtime);
        end
    endtask

    always @(posedge rx_sclk) begin
        rx_cycles <= rx_cycles + 1;
        if (delay_loadn !== reference_loadn) report("delay_loadn");
        if (delay_move !== reference_move) report("delay_move");
        if (layer_frame_done !== reference_frame_done) report("layer_frame_done");
        if (pair_status !== reference_status) report("pair_status");
        if (pair_alignment_errors !== reference_alignment) report("pair_alignment_errors");
        if (layer_crc_errors !== reference_crc) report("layer_crc_errors");
        if (layer_relocks !== reference_relocks) report("layer_relocks");
        if (rx_cycles > 64 && reset_seen == 5'd0 && current_done !== reference_done) report("register done");
        if (reset_seen == 5'd0 && current_done && (current_data !== reference_data || current_error !== reference_error))
            report("register read");
    end

    always @(posedge core_clk) begin
        core_cycles <= core_cycles + 1;
        if (eclk_stop !== reference_stop) report("eclk_stop");
        if (divider_reset !== reference_divider_reset) report("divider_reset");
        if (cell_valid !== reference_valid) report("cell_valid");
        if (cell_first !== reference_first) report("cell_first");
        if (cell_slot !== reference_slot) report("cell_slot");
        if (cell_address !== reference_address) report("cell_address");
        if (cell_energy !== reference_energy) report("cell_energy");
        if (layer_verdict !== reference_verdict) report("layer_verdict");
        if (layer_flags !== reference_flags) report("layer_flags");
    end

    final
        $display("rx_equivalence: %0d mismatches in %0d rx_sclk and %0d core_clk cycles, %0d register reads",
                 mismatches, rx_cycles, core_cycles, reads);

endmodule
