// ==============================================================================
// vsu_scalar_table_rcp.v: reciprocal table, written by gen_scalar_tables.py
// ==============================================================================

module vsu_scalar_table_rcp (
    input  wire [5:0]  index,
    output reg  [23:0] entry,
    output reg  [23:0] next_entry
);

    // Entry j is round(2^24 / (1 + j/64)) - 2^23

    always @(*) begin
        case (index)
            6'd0   : entry = 24'h800000;
            6'd1   : entry = 24'h7C0FC1;
            6'd2   : entry = 24'h783E10;
            6'd3   : entry = 24'h74898D;
            6'd4   : entry = 24'h70F0F1;
            6'd5   : entry = 24'h6D7304;
            6'd6   : entry = 24'h6A0EA1;
            6'd7   : entry = 24'h66C2B4;
            6'd8   : entry = 24'h638E39;
            6'd9   : entry = 24'h607038;
            6'd10  : entry = 24'h5D67C9;
            6'd11  : entry = 24'h5A740E;
            6'd12  : entry = 24'h579436;
            6'd13  : entry = 24'h54C77B;
            6'd14  : entry = 24'h520D21;
            6'd15  : entry = 24'h4F6475;
            6'd16  : entry = 24'h4CCCCD;
            6'd17  : entry = 24'h4A4588;
            6'd18  : entry = 24'h47CE0C;
            6'd19  : entry = 24'h4565C8;
            6'd20  : entry = 24'h430C31;
            6'd21  : entry = 24'h40C0C1;
            6'd22  : entry = 24'h3E82FA;
            6'd23  : entry = 24'h3C5264;
            6'd24  : entry = 24'h3A2E8C;
            6'd25  : entry = 24'h381703;
            6'd26  : entry = 24'h360B61;
            6'd27  : entry = 24'h340B41;
            6'd28  : entry = 24'h321643;
            6'd29  : entry = 24'h302C0B;
            6'd30  : entry = 24'h2E4C41;
            6'd31  : entry = 24'h2C7692;
            6'd32  : entry = 24'h2AAAAB;
            6'd33  : entry = 24'h28E83F;
            6'd34  : entry = 24'h272F05;
            6'd35  : entry = 24'h257EB5;
            6'd36  : entry = 24'h23D70A;
            6'd37  : entry = 24'h2237C3;
            6'd38  : entry = 24'h20A0A1;
            6'd39  : entry = 24'h1F1166;
            6'd40  : entry = 24'h1D89D9;
            6'd41  : entry = 24'h1C09C1;
            6'd42  : entry = 24'h1A90E8;
            6'd43  : entry = 24'h191F1A;
            6'd44  : entry = 24'h17B426;
            6'd45  : entry = 24'h164FDA;
            6'd46  : entry = 24'h14F209;
            6'd47  : entry = 24'h139A86;
            6'd48  : entry = 24'h124925;
            6'd49  : entry = 24'h10FDBC;
            6'd50  : entry = 24'h0FB824;
            6'd51  : entry = 24'h0E7835;
            6'd52  : entry = 24'h0D3DCB;
            6'd53  : entry = 24'h0C08C1;
            6'd54  : entry = 24'h0AD8F3;
            6'd55  : entry = 24'h09AE41;
            6'd56  : entry = 24'h088889;
            6'd57  : entry = 24'h0767AB;
            6'd58  : entry = 24'h064B8A;
            6'd59  : entry = 24'h053408;
            6'd60  : entry = 24'h042108;
            6'd61  : entry = 24'h03126F;
            6'd62  : entry = 24'h020821;
            default: entry = 24'h010204;
        endcase
    end

    always @(*) begin
        case (index)
            6'd0   : next_entry = 24'h7C0FC1;
            6'd1   : next_entry = 24'h783E10;
            6'd2   : next_entry = 24'h74898D;
            6'd3   : next_entry = 24'h70F0F1;
            6'd4   : next_entry = 24'h6D7304;
            6'd5   : next_entry = 24'h6A0EA1;
            6'd6   : next_entry = 24'h66C2B4;
            6'd7   : next_entry = 24'h638E39;
            6'd8   : next_entry = 24'h607038;
            6'd9   : next_entry = 24'h5D67C9;
            6'd10  : next_entry = 24'h5A740E;
            6'd11  : next_entry = 24'h579436;
            6'd12  : next_entry = 24'h54C77B;
            6'd13  : next_entry = 24'h520D21;
            6'd14  : next_entry = 24'h4F6475;
            6'd15  : next_entry = 24'h4CCCCD;
            6'd16  : next_entry = 24'h4A4588;
            6'd17  : next_entry = 24'h47CE0C;
            6'd18  : next_entry = 24'h4565C8;
            6'd19  : next_entry = 24'h430C31;
            6'd20  : next_entry = 24'h40C0C1;
            6'd21  : next_entry = 24'h3E82FA;
            6'd22  : next_entry = 24'h3C5264;
            6'd23  : next_entry = 24'h3A2E8C;
            6'd24  : next_entry = 24'h381703;
            6'd25  : next_entry = 24'h360B61;
            6'd26  : next_entry = 24'h340B41;
            6'd27  : next_entry = 24'h321643;
            6'd28  : next_entry = 24'h302C0B;
            6'd29  : next_entry = 24'h2E4C41;
            6'd30  : next_entry = 24'h2C7692;
            6'd31  : next_entry = 24'h2AAAAB;
            6'd32  : next_entry = 24'h28E83F;
            6'd33  : next_entry = 24'h272F05;
            6'd34  : next_entry = 24'h257EB5;
            6'd35  : next_entry = 24'h23D70A;
            6'd36  : next_entry = 24'h2237C3;
            6'd37  : next_entry = 24'h20A0A1;
            6'd38  : next_entry = 24'h1F1166;
            6'd39  : next_entry = 24'h1D89D9;
            6'd40  : next_entry = 24'h1C09C1;
            6'd41  : next_entry = 24'h1A90E8;
            6'd42  : next_entry = 24'h191F1A;
            6'd43  : next_entry = 24'h17B426;
            6'd44  : next_entry = 24'h164FDA;
            6'd45  : next_entry = 24'h14F209;
            6'd46  : next_entry = 24'h139A86;
            6'd47  : next_entry = 24'h124925;
            6'd48  : next_entry = 24'h10FDBC;
            6'd49  : next_entry = 24'h0FB824;
            6'd50  : next_entry = 24'h0E7835;
            6'd51  : next_entry = 24'h0D3DCB;
            6'd52  : next_entry = 24'h0C08C1;
            6'd53  : next_entry = 24'h0AD8F3;
            6'd54  : next_entry = 24'h09AE41;
            6'd55  : next_entry = 24'h088889;
            6'd56  : next_entry = 24'h0767AB;
            6'd57  : next_entry = 24'h064B8A;
            6'd58  : next_entry = 24'h053408;
            6'd59  : next_entry = 24'h042108;
            6'd60  : next_entry = 24'h03126F;
            6'd61  : next_entry = 24'h020821;
            6'd62  : next_entry = 24'h010204;
            default: next_entry = 24'h000000;
        endcase
    end

endmodule
