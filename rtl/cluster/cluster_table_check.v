// Geometry table check: neighbor symmetry and tie order over all 512 cells
//
// Each cell takes seven cycles. Its row is read first, then its forward
// neighbors (directions 0 to 2, word 1 of the neighbor) and backward neighbors
// (directions 3 to 5, word 0) are read in pairs, one of each per cycle. The
// words come from the pass's registers behind the block RAMs, so each pair is
// compared two cycles after its read.
module cluster_table_check (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    output reg         busy,
    output reg  [8:0]  address_0,
    output reg  [8:0]  address_1,
    input  wire [29:0] data_0,
    input  wire [29:0] data_1,
    output reg         done,
    output reg         error
);
    reg [8:0]  position;
    reg [2:0]  phase;
    reg [29:0] forward_row, backward_row;

    // counter and compare as gates, to avoid short carry chains
    function [8:0] increment(input [8:0] value);
        reg carry;
        begin
            carry = 1'b1;
            for (integer b = 0; b < 9; b = b + 1) begin
                increment[b] = value[b] ^ carry;
                carry        = carry & value[b];
            end
        end
    endfunction

    function lower(input [8:0] left, input [8:0] right);
        reg result;
        begin
            result = 1'b0;
            for (integer b = 0; b < 9; b = b + 1)
                result = (!left[b] && right[b]) || (left[b] == right[b] && result);
            lower = result;
        end
    endfunction

    always @(posedge clk)
        if (phase == 3'd2) begin
            forward_row  <= data_0;
            backward_row <= data_1;
        end

    // read addresses: row at phase 0, neighbor pair k at phase k + 2
    always @(*)
        case (phase)
            3'd2: begin
                address_1 = data_0[8:0];
                address_0 = data_1[8:0];
            end
            3'd3: begin
                address_1 = forward_row[18:10];
                address_0 = backward_row[18:10];
            end
            3'd4: begin
                address_1 = forward_row[28:20];
                address_0 = backward_row[28:20];
            end
            default: begin
                address_1 = position;
                address_0 = position;
            end
        endcase

    // pair k is compared at phase k + 4
    // The present bits and the tie order are taken when the pair is read,
    // from the address going out, and wait two cycles for the answer. Each
    // neighbor's three back pointers are compared with the cell and the
    // result is picked by phase, which is cheaper than picking the field.
    reg        forward_present, backward_present;
    reg  [1:0] forward_waiting, backward_waiting, tie_waiting;
    wire [2:0] forward_back_ok, backward_back_ok;
    reg        forward_back_match, backward_back_match;

    always @(*)
        case (phase)
            3'd2: begin
                forward_present  = data_0[9];
                backward_present = data_1[9];
            end
            3'd3: begin
                forward_present  = forward_row[19];
                backward_present = backward_row[19];
            end
            default: begin
                forward_present  = forward_row[29];
                backward_present = backward_row[29];
            end
        endcase

    always @(posedge clk) begin
        forward_waiting  <= {forward_waiting[0], forward_present};
        backward_waiting <= {backward_waiting[0], backward_present};
        tie_waiting      <= {tie_waiting[0], lower(position, address_1)};
    end

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : pointer
            assign forward_back_ok[k]  = data_1[10*k+9 -: 10] == {1'b1, position};
            assign backward_back_ok[k] = data_0[10*k+9 -: 10] == {1'b1, position};
        end
    endgenerate

    always @(*)
        case (phase)
            3'd4: begin
                forward_back_match  = forward_back_ok[0];
                backward_back_match = backward_back_ok[0];
            end
            3'd5: begin
                forward_back_match  = forward_back_ok[1];
                backward_back_match = backward_back_ok[1];
            end
            default: begin
                forward_back_match  = forward_back_ok[2];
                backward_back_match = backward_back_ok[2];
            end
        endcase

    wire checking     = busy && phase >= 3'd4;
    wire forward_bad  = forward_waiting[1] && (!forward_back_match || !tie_waiting[1]);
    wire backward_bad = backward_waiting[1] && !backward_back_match;

    // The verdict of a pair is registered before it reaches the error flag,
    // so done follows the last pair by two cycles.
    reg bad, finishing;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            busy      <= 1'b0;
            done      <= 1'b0;
            error     <= 1'b0;
            bad       <= 1'b0;
            finishing <= 1'b0;
            position  <= 9'd0;
            phase     <= 3'd0;
        end else begin
            bad       <= !start && checking && (forward_bad || backward_bad);
            finishing <= 1'b0;
            done      <= finishing;
            if (start) begin
                busy     <= 1'b1;
                error    <= 1'b0;
                position <= 9'd0;
                phase    <= 3'd0;
            end else begin
                if (bad)
                    error <= 1'b1;
                if (busy) begin
                    phase <= (phase == 3'd6) ? 3'd0 : phase + 1'b1;
                    if (phase == 3'd6) begin
                        position <= increment(position);
                        if (position == 9'd511) begin
                            busy      <= 1'b0;
                            finishing <= 1'b1;
                        end
                    end
                end
            end
        end
    end
endmodule
