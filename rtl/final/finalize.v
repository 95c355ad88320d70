// 3D finalize: turns a finished linker table into the output frame words.
// Each linker's 16 most energetic entries are kept in a running list that
// follows its energy writes, so the top 16 is known when the table is ready.
// The 16 entries are then read three in every four cycles through a ten-stage
// datapath, and the cluster words and the sector sums go through a 64-to-48-bit
// gearbox into the framer buffer, one word pair per cycle.
module finalize #(
    // The image commits with pair 0, so that the framer can read at a fixed
    // distance behind the writes.
    parameter integer COMMIT_PAIR = 29
) (
    input  wire          clk,
    input  wire          reset,
    input  wire [1:0]    energy_write,
    input  wire [11:0]   energy_index,
    input  wire [33:0]   energy_value,
    input  wire [1:0]    table_ready,
    output reg  [5:0]    table_read_address,
    input  wire [323:0]  table_read_data,
    input  wire [13:0]   table_entry_count,
    input  wire [33:0]   table_unlinked_sum,
    input  wire [13:0]   table_unlinked_count,
    input  wire [481:0]  table_header,
    input  wire [23:0]   event_number,
    input  wire          table_write_enable,
    input  wire [11:0]   table_write_address,
    input  wire          table_write_data,
    input  wire [11:0]   electron_read_address,
    output reg           electron_read_data,
    output reg           frame_write_enable,
    output reg  [6:0]    frame_write_address,
    output reg  [47:0]   frame_write_data,
    output reg           frame_write_commit
);

    localparam LATENCY = 11;
    localparam PAIRS = 29;

    // ------------------------------------------------------------------
    // running top 16 per linker

    wire [63:0] list_heights [0:1];
    wire [4:0]  list_count [0:1];
    wire        list_half [0:1];
    wire [22:0] list_key [0:1];
    wire [4:0]  key_address;

    for (genvar x = 0; x < 2; x = x + 1) begin : linker_list
        final_list list (
            .clk(clk),
            .reset(reset),
            .clear(table_ready[x]),
            .write(energy_write[x]),
            .index(energy_index[6*x +: 6]),
            .value(energy_value[17*x +: 17]),
            .heights(list_heights[x]),
            .count(list_count[x]),
            .half(list_half[x]),
            .read_address(key_address),
            .read_data(list_key[x])
        );
    end

    // ------------------------------------------------------------------
    // event sequence: heights of the finished list, then 22 words in 29 cycles

    reg [63:0] chosen_heights;
    reg [4:0]  chosen_count;
    reg        chosen_half;
    reg        linker;
    reg [23:0] number;
    reg [5:0]  event_phase;
    reg        running;

    always @(posedge clk or posedge reset)
        if (reset) begin
            running <= 1'b0;
            event_phase <= 6'd0;
        end else if (table_ready != 2'b00) begin
            running <= 1'b1;
            event_phase <= 6'd1;
        end else if (running) begin
            event_phase <= event_phase + 1'b1;
            if (event_phase == 6'd29)
                running <= 1'b0;
        end

    always @(posedge clk)
        if (table_ready != 2'b00) begin
            linker <= table_ready[1];
            number <= event_number;
            chosen_heights <= list_heights[table_ready[1]];
            chosen_count <= list_count[table_ready[1]];
            chosen_half <= list_half[table_ready[1]];
        end

    // word k issues in event cycle 1 + floor(4k/3): three words, one idle cycle
    reg  [1:0] cadence;
    reg  [4:0] word_number;
    wire       issue = running && cadence != 2'b11;

    always @(posedge clk)
        if (table_ready != 2'b00) begin
            cadence <= 2'd0;
            word_number <= 5'd0;
        end else if (running) begin
            cadence <= cadence + 1'b1;
            if (issue)
                word_number <= word_number + 1'b1;
        end

    // the slot that holds rank word_number, at height 15 less it
    reg [3:0] word_slot;
    always @* begin
        word_slot = 4'd0;
        for (integer s = 0; s < 16; s = s + 1)
            if (chosen_heights[4*s +: 4] == ~word_number[3:0])
                word_slot = word_slot | 4'(s);
    end
    assign key_address = {chosen_half, word_slot};
    wire [22:0] word_key = list_key[linker];

    // the finished event's table entry, S coming from the list
    /* verilator lint_off UNUSEDSIGNAL */
    wire [161:0] entry = linker ? table_read_data[323:162] : table_read_data[161:0];
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------
    // stage 1: table read address, normalization of S

    reg        present_1, valid_1, tail_1;
    reg [2:0]  word_1;
    reg [16:0] energy_1;

    always @(posedge clk) begin
        present_1 <= issue;
        valid_1 <= issue && !word_number[4] && {1'b0, word_number[3:0]} < chosen_count;
        tail_1 <= issue && word_number >= 5'd16;
        word_1 <= word_number[2:0];
        energy_1 <= word_key[16:0];
        table_read_address <= word_key[22:17];
    end
    reg [4:0] bits_1;
    always @* begin
        bits_1 = 5'd0;
        for (integer s = 0; s < 17; s = s + 1)
            if (energy_1[s])
                bits_1 = 5'(s + 1);
    end
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] normal_1 = energy_1 << (5'd17 - bits_1);
    /* verilator lint_on UNUSEDSIGNAL */

    // reciprocal table: R = floor((2^27 - 1) / m) at m - 512, read for S and
    // for S x S
    reg [17:0] reciprocal_table [0:511];
    /* verilator lint_off UNUSEDSIGNAL */
    reg [31:0] reciprocal_value;
    /* verilator lint_on UNUSEDSIGNAL */
    initial
        for (integer m = 512; m < 1024; m = m + 1) begin
            reciprocal_value = (2**27 - 1) / m;
            reciprocal_table[m - 512] = reciprocal_value[17:0];
        end

    // squares of the top nine bits of SU and SV, from a table to save two
    // multipliers
    reg [17:0] square_table [0:511];
    initial
        for (integer k = 0; k < 512; k = k + 1)
            square_table[k] = 18'(k * k);

    reg [17:0] reciprocal_2;
    reg [16:0] normal_2;
    always @(posedge clk) begin
        reciprocal_2 <= reciprocal_table[normal_1[15:7]];
        normal_2 <= normal_1;
    end

    // ------------------------------------------------------------------
    // stage 2: products of the entry sums

    reg        present_2, valid_2, tail_2;
    reg [2:0]  word_2;
    reg [4:0]  bits_2;
    reg [16:0] energy_2;

    always @(posedge clk) begin
        present_2 <= present_1;
        valid_2 <= valid_1;
        tail_2 <= tail_1;
        word_2 <= word_1;
        bits_2 <= bits_1;
        energy_2 <= energy_1;
    end

    // We square the normalized S rather than S, so S x S comes out normalized
    // but for one bit, and bitlen(S x S), 2 bitlen(S) or one less, is its top
    // bit. Normalizing S x S itself took a 34-bit shifter.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] square_normal_3;
    /* verilator lint_on UNUSEDSIGNAL */
    final_product square_multiplier (.clk(clk), .a({1'b0, normal_2}), .b({1'b0, normal_2}), .p(square_normal_3));

    wire [26:0] su = entry[144:118];
    wire [26:0] sv = entry[117:91];
    wire [36:0] suu = entry[90:54];
    wire [36:0] svv = entry[53:17];
    wire [16:0] eem = entry[16:0];

    reg        present_3, valid_3, tail_3;
    reg [2:0]  word_3;
    reg [4:0]  bits_3;
    reg [16:0] energy_3;
    reg        suu_top_3, svv_top_3;
    reg [17:0] su_square_high_3, sv_square_high_3;

    always @(posedge clk) begin
        present_3 <= present_2;
        valid_3 <= valid_2;
        tail_3 <= tail_2;
        word_3 <= word_2;
        bits_3 <= bits_2;
        energy_3 <= energy_2;
        suu_top_3 <= suu[36];
        svv_top_3 <= svv[36];
        su_square_high_3 <= square_table[su[26:18]];
        sv_square_high_3 <= square_table[sv[26:18]];
    end

    // products of the entry sums, registered in the multipliers
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] su_low_full, su_high_full, sv_low_full, sv_high_full, em_full;
    wire [35:0] suu_low_full, suu_high_full, svv_low_full, svv_high_full;
    wire [35:0] su_square_full, su_cross_full, sv_square_full, sv_cross_full;
    /* verilator lint_on UNUSEDSIGNAL */
    final_product su_low_multiplier (.clk(clk), .a(su[17:0]), .b(reciprocal_2), .p(su_low_full));
    final_product su_high_multiplier (.clk(clk), .a({9'd0, su[26:18]}), .b(reciprocal_2), .p(su_high_full));
    final_product sv_low_multiplier (.clk(clk), .a(sv[17:0]), .b(reciprocal_2), .p(sv_low_full));
    final_product sv_high_multiplier (.clk(clk), .a({9'd0, sv[26:18]}), .b(reciprocal_2), .p(sv_high_full));
    final_product em_multiplier (.clk(clk), .a({1'b0, eem}), .b(reciprocal_2), .p(em_full));
    final_product suu_low_multiplier (.clk(clk), .a(suu[17:0]), .b({1'b0, energy_2}), .p(suu_low_full));
    final_product suu_high_multiplier (.clk(clk), .a(suu[35:18]), .b({1'b0, energy_2}), .p(suu_high_full));
    final_product svv_low_multiplier (.clk(clk), .a(svv[17:0]), .b({1'b0, energy_2}), .p(svv_low_full));
    final_product svv_high_multiplier (.clk(clk), .a(svv[35:18]), .b({1'b0, energy_2}), .p(svv_high_full));
    final_product su_square_multiplier (.clk(clk), .a(su[17:0]), .b(su[17:0]), .p(su_square_full));
    final_product su_cross_multiplier (.clk(clk), .a(su[17:0]), .b({9'd0, su[26:18]}), .p(su_cross_full));
    final_product sv_square_multiplier (.clk(clk), .a(sv[17:0]), .b(sv[17:0]), .p(sv_square_full));
    final_product sv_cross_multiplier (.clk(clk), .a(sv[17:0]), .b({9'd0, sv[26:18]}), .p(sv_cross_full));

    wire [35:0] su_low_3 = su_low_full;
    wire [26:0] su_high_3 = su_high_full[26:0];
    wire [35:0] sv_low_3 = sv_low_full;
    wire [26:0] sv_high_3 = sv_high_full[26:0];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] em_3 = em_full;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [34:0] suu_low_3 = suu_low_full[34:0];
    wire [34:0] suu_high_3 = suu_high_full[34:0];
    wire [34:0] svv_low_3 = svv_low_full[34:0];
    wire [34:0] svv_high_3 = svv_high_full[34:0];
    wire [35:0] su_square_low_3 = su_square_full;
    wire [26:0] su_cross_3 = su_cross_full[26:0];
    wire [35:0] sv_square_low_3 = sv_square_full;
    wire [26:0] sv_cross_3 = sv_cross_full[26:0];

    // ------------------------------------------------------------------
    // stage 3: full products; SU and SV times R already divided by 2^17

    reg        present_4, valid_4, tail_4;
    reg [2:0]  word_4;
    reg [4:0]  bits_4;
    reg [16:0] energy_4;
    reg [27:0] su_4, sv_4;
    reg [25:0] em_4;
    reg [17:0] square_reciprocal_4;
    reg [5:0]  square_bits_4;
    reg [53:0] suu_s_4, svv_s_4, su_su_4, sv_sv_4;

    wire       square_top_3 = square_normal_3[33];
    wire [5:0] square_bits_3 = bits_3 == 5'd0 ? 6'd0 : {bits_3, 1'b0} - {5'd0, !square_top_3};
    wire [8:0] square_index_3 = square_top_3 ? square_normal_3[32:24] : square_normal_3[31:23];

    // the low 17 bits only carry into the kept part
    /* verilator lint_off UNUSEDSIGNAL */
    wire [44:0] su_product = {9'd0, su_low_3} + {su_high_3[26:0], 18'd0};
    wire [44:0] sv_product = {9'd0, sv_low_3} + {sv_high_3[26:0], 18'd0};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        present_4 <= present_3;
        valid_4 <= valid_3;
        tail_4 <= tail_3;
        word_4 <= word_3;
        bits_4 <= bits_3;
        energy_4 <= energy_3;
        su_4 <= su_product[44:17];
        sv_4 <= sv_product[44:17];
        em_4 <= em_3[34:9];          // EEM x 256 x R, divided by 2^17
        square_reciprocal_4 <= reciprocal_table[square_index_3];
        square_bits_4 <= square_bits_3;
        suu_s_4 <= {19'd0, suu_low_3} + {1'b0, suu_high_3, 18'd0} +
                   (suu_top_3 ? {1'b0, energy_3, 36'd0} : 54'd0);
        svv_s_4 <= {19'd0, svv_low_3} + {1'b0, svv_high_3, 18'd0} +
                   (svv_top_3 ? {1'b0, energy_3, 36'd0} : 54'd0);
        su_su_4 <= {18'd0, su_square_low_3} + {8'd0, su_cross_3, 19'd0} + {su_square_high_3, 36'd0};
        sv_sv_4 <= {18'd0, sv_square_low_3} + {8'd0, sv_cross_3, 19'd0} + {sv_square_high_3, 36'd0};
    end

    // ------------------------------------------------------------------
    // stage 4: DIV = min(qmax, (P + 2^(16+e)) >> (17+e)) for u, v and em;
    // after the fixed division by 2^17 the round bit is bit e-1. Variance
    // numerators SUU x S - SU x SU.

    // shift by whole bytes, then by the rest, as for the widths below
    wire [4:0]  right = bits_4 - 1'b1;
    reg  [18:0] su_byte, sv_byte;
    reg  [16:0] em_byte;
    always @*
        case (right[4:3])
            2'd0: begin
                su_byte = {|su_4[27:18], su_4[17:0]};
                sv_byte = {|sv_4[27:18], sv_4[17:0]};
                em_byte = {|em_4[25:16], em_4[15:0]};
            end
            2'd1: begin
                su_byte = {|su_4[27:26], su_4[25:8]};
                sv_byte = {|sv_4[27:26], sv_4[25:8]};
                em_byte = {|em_4[25:24], em_4[23:8]};
            end
            default: begin
                su_byte = {7'd0, su_4[27:16]};
                sv_byte = {7'd0, sv_4[27:16]};
                em_byte = {7'd0, em_4[25:16]};
            end
        endcase
    wire [18:0] su_shift = su_byte >> right[2:0];
    wire [18:0] sv_shift = sv_byte >> right[2:0];
    wire [16:0] em_shift = em_byte >> right[2:0];

    wire [10:0] u_sum = su_shift[10:1] + su_shift[0];
    wire [10:0] v_sum = sv_shift[10:1] + sv_shift[0];
    wire [8:0]  em_sum = em_shift[8:1] + em_shift[0];

    // Inconsistent sums would give a negative numerator, which we take as
    // zero. A linker's sums never do, by Cauchy-Schwarz.
    wire [54:0] nu_u = {1'b0, suu_s_4} - {1'b0, su_su_4};
    wire [54:0] nu_v = {1'b0, svv_s_4} - {1'b0, sv_sv_4};

    reg        present_5, valid_5, tail_5;
    reg [2:0]  word_5;
    reg [16:0] energy_5;
    reg [9:0]  u_5, v_5;
    reg [7:0]  em_5;
    reg [17:0] square_reciprocal_5;
    reg [5:0]  square_bits_5;
    reg [53:0] nu_u_5, nu_v_5;

    always @(posedge clk) begin
        present_5 <= present_4;
        valid_5 <= valid_4;
        tail_5 <= tail_4;
        word_5 <= word_4;
        energy_5 <= energy_4;
        u_5 <= (|su_shift[18:11] || u_sum[10]) ? 10'd1023 : u_sum[9:0];
        v_5 <= (|sv_shift[18:11] || v_sum[10]) ? 10'd1023 : v_sum[9:0];
        em_5 <= (|em_shift[16:9] || em_sum[8]) ? 8'd255 : em_sum[7:0];
        square_reciprocal_5 <= square_reciprocal_4;
        square_bits_5 <= square_bits_4;
        nu_u_5 <= nu_u[54] ? 54'd0 : nu_u[53:0];
        nu_v_5 <= nu_v[54] ? 54'd0 : nu_v[53:0];
    end

    // ------------------------------------------------------------------
    // stage 5: numerators times the reciprocal of S x S, in the multipliers

    reg        present_6, valid_6, tail_6;
    reg [2:0]  word_6;
    reg [16:0] energy_6;
    reg [9:0]  u_6, v_6;
    reg [7:0]  em_6;
    reg [5:0]  square_bits_6;

    always @(posedge clk) begin
        present_6 <= present_5;
        valid_6 <= valid_5;
        tail_6 <= tail_5;
        word_6 <= word_5;
        energy_6 <= energy_5;
        u_6 <= u_5;
        v_6 <= v_5;
        em_6 <= em_5;
        square_bits_6 <= square_bits_5;
    end

    wire [35:0] nu_u_low_6, nu_u_middle_6, nu_u_high_6;
    wire [35:0] nu_v_low_6, nu_v_middle_6, nu_v_high_6;
    final_product nu_u_low_multiplier (.clk(clk), .a(nu_u_5[17:0]), .b(square_reciprocal_5), .p(nu_u_low_6));
    final_product nu_u_middle_multiplier (.clk(clk), .a(nu_u_5[35:18]), .b(square_reciprocal_5), .p(nu_u_middle_6));
    final_product nu_u_high_multiplier (.clk(clk), .a(nu_u_5[53:36]), .b(square_reciprocal_5), .p(nu_u_high_6));
    final_product nu_v_low_multiplier (.clk(clk), .a(nu_v_5[17:0]), .b(square_reciprocal_5), .p(nu_v_low_6));
    final_product nu_v_middle_multiplier (.clk(clk), .a(nu_v_5[35:18]), .b(square_reciprocal_5), .p(nu_v_middle_6));
    final_product nu_v_high_multiplier (.clk(clk), .a(nu_v_5[53:36]), .b(square_reciprocal_5), .p(nu_v_high_6));

    // ------------------------------------------------------------------
    // stage 6: 72-bit products, divided by 2^17

    reg        present_7, valid_7, tail_7;
    reg [2:0]  word_7;
    reg [16:0] energy_7;
    reg [9:0]  u_7, v_7;
    reg [7:0]  em_7;
    reg [5:0]  square_bits_7;
    reg [54:0] variance_u_7, variance_v_7;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [71:0] nu_u_product = {36'd0, nu_u_low_6} + {18'd0, nu_u_middle_6, 18'd0} + {nu_u_high_6, 36'd0};
    wire [71:0] nu_v_product = {36'd0, nu_v_low_6} + {18'd0, nu_v_middle_6, 18'd0} + {nu_v_high_6, 36'd0};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        present_7 <= present_6;
        valid_7 <= valid_6;
        tail_7 <= tail_6;
        word_7 <= word_6;
        energy_7 <= energy_6;
        u_7 <= u_6;
        v_7 <= v_6;
        em_7 <= em_6;
        square_bits_7 <= square_bits_6;
        variance_u_7 <= nu_u_product[71:17];
        variance_v_7 <= nu_v_product[71:17];
    end

    // ------------------------------------------------------------------
    // stage 7: variance DIV, rounded at bit e-1 as above; the width needs
    // only whether the quotient reaches 4,096

    // The shift goes in two steps, by whole bytes and then by the rest, and
    // keeps only the bits that the rounding and the limit look at. The plain
    // shift of 55 bits cost about three times the logic.
    wire [5:0]  square_right = square_bits_7 - 1'b1;
    reg  [20:0] variance_u_byte, variance_v_byte;
    always @*
        case (square_right[5:3])
            3'd0: begin
                variance_u_byte = {|variance_u_7[54:20], variance_u_7[19:0]};
                variance_v_byte = {|variance_v_7[54:20], variance_v_7[19:0]};
            end
            3'd1: begin
                variance_u_byte = {|variance_u_7[54:28], variance_u_7[27:8]};
                variance_v_byte = {|variance_v_7[54:28], variance_v_7[27:8]};
            end
            3'd2: begin
                variance_u_byte = {|variance_u_7[54:36], variance_u_7[35:16]};
                variance_v_byte = {|variance_v_7[54:36], variance_v_7[35:16]};
            end
            3'd3: begin
                variance_u_byte = {|variance_u_7[54:44], variance_u_7[43:24]};
                variance_v_byte = {|variance_v_7[54:44], variance_v_7[43:24]};
            end
            default: begin
                variance_u_byte = {|variance_u_7[54:52], variance_u_7[51:32]};
                variance_v_byte = {|variance_v_7[54:52], variance_v_7[51:32]};
            end
        endcase
    wire [20:0] width_u_shift = variance_u_byte >> square_right[2:0];
    wire [20:0] width_v_shift = variance_v_byte >> square_right[2:0];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] width_u_sum = width_u_shift[12:1] + width_u_shift[0];
    wire [12:0] width_v_sum = width_v_shift[12:1] + width_v_shift[0];
    /* verilator lint_on UNUSEDSIGNAL */

    reg        present_8, valid_8, tail_8;
    reg [2:0]  word_8;
    reg [16:0] energy_8;
    reg [9:0]  u_8, v_8;
    reg [7:0]  em_8;
    reg [7:0]  width_u_8, width_v_8;

    always @(posedge clk) begin
        present_8 <= present_7;
        valid_8 <= valid_7;
        tail_8 <= tail_7;
        word_8 <= word_7;
        energy_8 <= energy_7;
        u_8 <= u_7;
        v_8 <= v_7;
        em_8 <= em_7;
        width_u_8 <= (|width_u_shift[20:13] || width_u_sum[12]) ? 8'd255 : width_u_sum[11:4];
        width_v_8 <= (|width_v_shift[20:13] || width_v_sum[12]) ? 8'd255 : width_v_sum[11:4];
    end

    // ------------------------------------------------------------------
    // stage 8: electron table read

    reg electron_table [0:4095];
    reg electron_9;
    always @(posedge clk) begin
        if (table_write_enable)
            electron_table[table_write_address] <= table_write_data;
        electron_9 <= electron_table[{em_8[7:4], width_u_8[7:4], width_v_8[7:4]}];
        electron_read_data <= electron_table[electron_read_address];
    end

    reg        present_9, valid_9, tail_9;
    reg [2:0]  word_9;
    reg [60:0] fields_9;

    always @(posedge clk) begin
        present_9 <= present_8;
        valid_9 <= valid_8;
        tail_9 <= tail_8;
        word_9 <= word_8;
        fields_9 <= {energy_8, u_8, v_8, width_u_8, width_v_8, em_8};
    end

    // ------------------------------------------------------------------
    // sector sums and flags after the 16 cluster words (frame bits 1024 to 1407)

    // The tail words are cut straight from the linker's held outputs, which
    // stay until its next table_ready. The select moves in event phase 4, after
    // the previous event's last tail word has left stage 9, and the event
    // number is kept because the next table_ready comes before its last word.
    reg         tail_linker;
    reg [23:0]  tail_number;
    reg [15:0]  em_sum_event, hadron_sum_event;
    reg [16:0]  total_sum_event;

    wire [240:0] header = tail_linker ? table_header[481:241] : table_header[240:0];
    wire [6:0]   entry_count = tail_linker ? table_entry_count[13:7] : table_entry_count[6:0];
    wire [16:0]  unlinked_sum = tail_linker ? table_unlinked_sum[33:17] : table_unlinked_sum[16:0];
    wire [6:0]   unlinked_count = tail_linker ? table_unlinked_count[13:7] : table_unlinked_count[6:0];

    reg [15:0]  em_add, hadron_add;
    reg [27:0]  alignment;
    reg [13:0]  crc;

    always @* begin
        em_add = 16'd0;
        hadron_add = 16'd0;
        for (integer s = 0; s < 14; s = s + 1) begin
            if (s < 8)
                em_add = em_add + {3'd0, header[230 - 13*s -: 13]};
            else
                hadron_add = hadron_add + {3'd0, header[230 - 13*s -: 13]};
            alignment[27 - 2*s] = header[48 - 3*s];
            alignment[26 - 2*s] = header[47 - 3*s];
            crc[13 - s] = header[46 - 3*s];
        end
    end

    always @(posedge clk) begin
        if (running && event_phase == 6'd4) begin
            tail_linker <= linker;
            tail_number <= number;
        end
        if (running && event_phase == 6'd5) begin
            em_sum_event <= em_add;
            hadron_sum_event <= hadron_add;
        end
        if (running && event_phase == 6'd6)
            total_sum_event <= {1'b0, em_sum_event} + {1'b0, hadron_sum_event};
    end

    wire [383:0] tail = {header[230:49], em_sum_event, hadron_sum_event, total_sum_event, unlinked_sum,
                         header[240:232], entry_count, unlinked_count, header[231], entry_count > 7'd16,
                         alignment, crc, tail_number, 45'd0};

    // ------------------------------------------------------------------
    // gearbox: pair 4m+i is cut from words 3m to 3m+2

    reg [63:0] tail_word;
    always @*
        case (word_9[2:0])
            3'd0: tail_word = tail[383:320];
            3'd1: tail_word = tail[319:256];
            3'd2: tail_word = tail[255:192];
            3'd3: tail_word = tail[191:128];
            3'd4: tail_word = tail[127:64];
            default: tail_word = tail[63:0];
        endcase

    wire [63:0] word_9_value = tail_9 ? tail_word : valid_9 ? {fields_9, electron_9, 2'b00} : 64'd0;

    reg [47:0] current;
    always @(posedge clk)
        if (present_9)
            current <= word_9_value[47:0];

    // frame write: each pair is cut from the word in stage 9 and the one
    // before it, so the first pair leaves with word 0, nine cycles after its
    // issue; the next event may issue before the last pairs are out
    reg        writing;
    reg        writing_half;
    reg [5:0]  pair;

    always @(posedge clk or posedge reset)
        if (reset) begin
            writing <= 1'b0;
            pair <= 6'd0;
        end else if (running && event_phase == LATENCY - 2) begin
            writing <= 1'b1;
            pair <= 6'd0;
        end else if (writing) begin
            pair <= pair + 1'b1;
            if (pair == PAIRS)
                writing <= 1'b0;
        end

    always @(posedge clk)
        if (running && event_phase == LATENCY - 2)
            writing_half <= linker;

    reg  [47:0] pair_value;
    always @*
        case (pair[1:0])
            2'd0: pair_value = word_9_value[63:16];
            2'd1: pair_value = {current[15:0], word_9_value[63:32]};
            2'd2: pair_value = {current[31:0], word_9_value[63:48]};
            default: pair_value = current[47:0];
        endcase

    always @(posedge clk or posedge reset)
        if (reset) begin
            frame_write_enable <= 1'b0;
            frame_write_commit <= 1'b0;
        end else begin
            frame_write_enable <= writing && pair < PAIRS;
            frame_write_commit <= writing && pair == COMMIT_PAIR[5:0];
        end

    always @(posedge clk) begin
        frame_write_address <= {writing_half, pair};
        frame_write_data <= pair_value;
    end

endmodule
