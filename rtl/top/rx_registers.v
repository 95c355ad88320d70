// Receiver status and error counters, read through the rx_sclk slice
//
// A read takes two cycles. The first registers the address decode as one
// select line per register word, the second ORs the selected word out of
// the four buses, so the 84-word select is an AND-OR over one-hot
// lines and not a mux tree on the address bits. The slice waits for
// local_done, so the extra cycle costs nothing but latency.
module rx_registers (
    input  wire              clock,
    input  wire              reset,
    input  wire              local_valid,
    input  wire              local_write,
    input  wire [31:0]       local_address,
    output reg               local_done,
    output reg  [31:0]       local_read_data,
    output reg               local_error,
    input  wire [28*32-1:0]  pair_status,
    input  wire [28*32-1:0]  pair_alignment_errors,
    input  wire [14*32-1:0]  layer_crc_errors,
    input  wire [14*32-1:0]  layer_relocks
);

    // Pair status bits that the receivers drive, the others read as zero
    localparam [31:0] STATUS_BITS = 32'h01FF_7F03;

    // Address decode
    wire [5:0] pair = local_address[7:2];
    wire [4:0] layer = local_address[6:2];
    wire       readable = !local_write && local_address[31:10] == 22'd0 && local_address[1:0] == 2'd0;
    wire       status_read = readable && local_address[9:8] == 2'b01 && pair < 6'd28;
    wire       alignment_read = readable && local_address[9:8] == 2'b10 && pair < 6'd28;
    wire       crc_read = readable && local_address[9:7] == 3'b110 && layer < 5'd14;
    wire       relock_read = readable && local_address[9:7] == 3'b111 && layer < 5'd14;

    // Select lines, one per word
    reg        selecting;
    reg        select_error;
    reg [27:0] status_select, alignment_select;
    reg [13:0] crc_select, relock_select;

    always @(posedge clock or posedge reset)
        if (reset) begin
            selecting <= 1'b0;
            select_error <= 1'b0;
        end else begin
            selecting <= local_valid;
            if (local_valid)
                select_error <= !(status_read || alignment_read || crc_read || relock_read);
        end

    genvar k;
    generate
        for (k = 0; k < 28; k = k + 1) begin : pair_line
            always @(posedge clock or posedge reset)
                if (reset) begin
                    status_select[k] <= 1'b0;
                    alignment_select[k] <= 1'b0;
                end else if (local_valid) begin
                    status_select[k] <= status_read && pair == k;
                    alignment_select[k] <= alignment_read && pair == k;
                end
        end
        for (k = 0; k < 14; k = k + 1) begin : layer_line
            always @(posedge clock or posedge reset)
                if (reset) begin
                    crc_select[k] <= 1'b0;
                    relock_select[k] <= 1'b0;
                end else if (local_valid) begin
                    crc_select[k] <= crc_read && layer == k;
                    relock_select[k] <= relock_read && layer == k;
                end
        end
    endgenerate

    // AND-OR of the selected word
    integer i;
    reg [31:0] selected;
    always @* begin
        selected = 32'd0;
        for (i = 0; i < 28; i = i + 1)
            selected = selected | ({32{status_select[i]}} & STATUS_BITS & pair_status[32*i +: 32])
                                | ({32{alignment_select[i]}} & pair_alignment_errors[32*i +: 32]);
        for (i = 0; i < 14; i = i + 1)
            selected = selected | ({32{crc_select[i]}} & layer_crc_errors[32*i +: 32])
                                | ({32{relock_select[i]}} & layer_relocks[32*i +: 32]);
    end

    always @(posedge clock or posedge reset)
        if (reset) begin
            local_done <= 1'b0;
            local_read_data <= 32'd0;
            local_error <= 1'b0;
        end else begin
            local_done <= selecting;
            if (selecting) begin
                local_read_data <= selected;
                local_error <= select_error;
            end
        end

endmodule
