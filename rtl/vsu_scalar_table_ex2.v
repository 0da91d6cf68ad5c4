// ==============================================================================
// vsu_scalar_table_ex2.v: exponential table, written by gen_scalar_tables.py
// ==============================================================================

module vsu_scalar_table_ex2 (
    input  wire [5:0]  index,
    output reg  [23:0] entry,
    output reg  [23:0] next_entry
);

    // Entry j is round(2^23 * 2^(j/64)) - 2^23

    always @(*) begin
        case (index)
            6'd0   : entry = 24'h000000;
            6'd1   : entry = 24'h0164D2;
            6'd2   : entry = 24'h02CD87;
            6'd3   : entry = 24'h043A29;
            6'd4   : entry = 24'h05AAC3;
            6'd5   : entry = 24'h071F62;
            6'd6   : entry = 24'h08980F;
            6'd7   : entry = 24'h0A14D5;
            6'd8   : entry = 24'h0B95C2;
            6'd9   : entry = 24'h0D1ADF;
            6'd10  : entry = 24'h0EA43A;
            6'd11  : entry = 24'h1031DC;
            6'd12  : entry = 24'h11C3D3;
            6'd13  : entry = 24'h135A2B;
            6'd14  : entry = 24'h14F4F0;
            6'd15  : entry = 24'h16942D;
            6'd16  : entry = 24'h1837F0;
            6'd17  : entry = 24'h19E046;
            6'd18  : entry = 24'h1B8D3A;
            6'd19  : entry = 24'h1D3EDA;
            6'd20  : entry = 24'h1EF532;
            6'd21  : entry = 24'h20B051;
            6'd22  : entry = 24'h227043;
            6'd23  : entry = 24'h243516;
            6'd24  : entry = 24'h25FED7;
            6'd25  : entry = 24'h27CD94;
            6'd26  : entry = 24'h29A15B;
            6'd27  : entry = 24'h2B7A3A;
            6'd28  : entry = 24'h2D583F;
            6'd29  : entry = 24'h2F3B79;
            6'd30  : entry = 24'h3123F6;
            6'd31  : entry = 24'h3311C4;
            6'd32  : entry = 24'h3504F3;
            6'd33  : entry = 24'h36FD92;
            6'd34  : entry = 24'h38FBAF;
            6'd35  : entry = 24'h3AFF5B;
            6'd36  : entry = 24'h3D08A4;
            6'd37  : entry = 24'h3F179A;
            6'd38  : entry = 24'h412C4D;
            6'd39  : entry = 24'h4346CD;
            6'd40  : entry = 24'h45672A;
            6'd41  : entry = 24'h478D75;
            6'd42  : entry = 24'h49B9BE;
            6'd43  : entry = 24'h4BEC15;
            6'd44  : entry = 24'h4E248C;
            6'd45  : entry = 24'h506334;
            6'd46  : entry = 24'h52A81E;
            6'd47  : entry = 24'h54F35B;
            6'd48  : entry = 24'h5744FD;
            6'd49  : entry = 24'h599D16;
            6'd50  : entry = 24'h5BFBB8;
            6'd51  : entry = 24'h5E60F5;
            6'd52  : entry = 24'h60CCDF;
            6'd53  : entry = 24'h633F89;
            6'd54  : entry = 24'h65B907;
            6'd55  : entry = 24'h68396A;
            6'd56  : entry = 24'h6AC0C7;
            6'd57  : entry = 24'h6D4F30;
            6'd58  : entry = 24'h6FE4BA;
            6'd59  : entry = 24'h728177;
            6'd60  : entry = 24'h75257D;
            6'd61  : entry = 24'h77D0DF;
            6'd62  : entry = 24'h7A83B3;
            default: entry = 24'h7D3E0C;
        endcase
    end

    always @(*) begin
        case (index)
            6'd0   : next_entry = 24'h0164D2;
            6'd1   : next_entry = 24'h02CD87;
            6'd2   : next_entry = 24'h043A29;
            6'd3   : next_entry = 24'h05AAC3;
            6'd4   : next_entry = 24'h071F62;
            6'd5   : next_entry = 24'h08980F;
            6'd6   : next_entry = 24'h0A14D5;
            6'd7   : next_entry = 24'h0B95C2;
            6'd8   : next_entry = 24'h0D1ADF;
            6'd9   : next_entry = 24'h0EA43A;
            6'd10  : next_entry = 24'h1031DC;
            6'd11  : next_entry = 24'h11C3D3;
            6'd12  : next_entry = 24'h135A2B;
            6'd13  : next_entry = 24'h14F4F0;
            6'd14  : next_entry = 24'h16942D;
            6'd15  : next_entry = 24'h1837F0;
            6'd16  : next_entry = 24'h19E046;
            6'd17  : next_entry = 24'h1B8D3A;
            6'd18  : next_entry = 24'h1D3EDA;
            6'd19  : next_entry = 24'h1EF532;
            6'd20  : next_entry = 24'h20B051;
            6'd21  : next_entry = 24'h227043;
            6'd22  : next_entry = 24'h243516;
            6'd23  : next_entry = 24'h25FED7;
            6'd24  : next_entry = 24'h27CD94;
            6'd25  : next_entry = 24'h29A15B;
            6'd26  : next_entry = 24'h2B7A3A;
            6'd27  : next_entry = 24'h2D583F;
            6'd28  : next_entry = 24'h2F3B79;
            6'd29  : next_entry = 24'h3123F6;
            6'd30  : next_entry = 24'h3311C4;
            6'd31  : next_entry = 24'h3504F3;
            6'd32  : next_entry = 24'h36FD92;
            6'd33  : next_entry = 24'h38FBAF;
            6'd34  : next_entry = 24'h3AFF5B;
            6'd35  : next_entry = 24'h3D08A4;
            6'd36  : next_entry = 24'h3F179A;
            6'd37  : next_entry = 24'h412C4D;
            6'd38  : next_entry = 24'h4346CD;
            6'd39  : next_entry = 24'h45672A;
            6'd40  : next_entry = 24'h478D75;
            6'd41  : next_entry = 24'h49B9BE;
            6'd42  : next_entry = 24'h4BEC15;
            6'd43  : next_entry = 24'h4E248C;
            6'd44  : next_entry = 24'h506334;
            6'd45  : next_entry = 24'h52A81E;
            6'd46  : next_entry = 24'h54F35B;
            6'd47  : next_entry = 24'h5744FD;
            6'd48  : next_entry = 24'h599D16;
            6'd49  : next_entry = 24'h5BFBB8;
            6'd50  : next_entry = 24'h5E60F5;
            6'd51  : next_entry = 24'h60CCDF;
            6'd52  : next_entry = 24'h633F89;
            6'd53  : next_entry = 24'h65B907;
            6'd54  : next_entry = 24'h68396A;
            6'd55  : next_entry = 24'h6AC0C7;
            6'd56  : next_entry = 24'h6D4F30;
            6'd57  : next_entry = 24'h6FE4BA;
            6'd58  : next_entry = 24'h728177;
            6'd59  : next_entry = 24'h75257D;
            6'd60  : next_entry = 24'h77D0DF;
            6'd61  : next_entry = 24'h7A83B3;
            6'd62  : next_entry = 24'h7D3E0C;
            default: next_entry = 24'h800000;
        endcase
    end

endmodule
