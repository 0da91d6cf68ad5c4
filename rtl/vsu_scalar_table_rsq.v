// ==============================================================================
// vsu_scalar_table_rsq.v: reciprocal square root table, written by gen_scalar_tables.py
// ==============================================================================

module vsu_scalar_table_rsq (
    input  wire [5:0]  index,
    output reg  [23:0] entry,
    output reg  [23:0] next_entry
);

    // Entry j is round(2^24 / sqrt(N)) - 2^23, N = 1 + j/32 up to j = 32, else j/16

    always @(*) begin
        case (index)
            6'd0   : entry = 24'h800000;
            6'd1   : entry = 24'h7C1764;
            6'd2   : entry = 24'h785B42;
            6'd3   : entry = 24'h74C867;
            6'd4   : entry = 24'h715BEF;
            6'd5   : entry = 24'h6E133E;
            6'd6   : entry = 24'h6AEBF5;
            6'd7   : entry = 24'h67E3ED;
            6'd8   : entry = 24'h64F92E;
            6'd9   : entry = 24'h6229ED;
            6'd10  : entry = 24'h5F7483;
            6'd11  : entry = 24'h5CD76E;
            6'd12  : entry = 24'h5A514A;
            6'd13  : entry = 24'h57E0CF;
            6'd14  : entry = 24'h5584CD;
            6'd15  : entry = 24'h533C2E;
            6'd16  : entry = 24'h5105EC;
            6'd17  : entry = 24'h4EE116;
            6'd18  : entry = 24'h4CCCCD;
            6'd19  : entry = 24'h4AC83F;
            6'd20  : entry = 24'h48D2AB;
            6'd21  : entry = 24'h46EB5A;
            6'd22  : entry = 24'h4511A3;
            6'd23  : entry = 24'h4344E6;
            6'd24  : entry = 24'h41848F;
            6'd25  : entry = 24'h3FD012;
            6'd26  : entry = 24'h3E26EB;
            6'd27  : entry = 24'h3C889F;
            6'd28  : entry = 24'h3AF4BA;
            6'd29  : entry = 24'h396ACE;
            6'd30  : entry = 24'h37EA74;
            6'd31  : entry = 24'h36734A;
            6'd32  : entry = 24'h3504F3;
            6'd33  : entry = 24'h32416A;
            6'd34  : entry = 24'h2F9D53;
            6'd35  : entry = 24'h2D166C;
            6'd36  : entry = 24'h2AAAAB;
            6'd37  : entry = 24'h285835;
            6'd38  : entry = 24'h261D5F;
            6'd39  : entry = 24'h23F8A2;
            6'd40  : entry = 24'h21E89B;
            6'd41  : entry = 24'h1FEC04;
            6'd42  : entry = 24'h1E01B3;
            6'd43  : entry = 24'h1C2896;
            6'd44  : entry = 24'h1A5FB2;
            6'd45  : entry = 24'h18A61F;
            6'd46  : entry = 24'h16FB06;
            6'd47  : entry = 24'h155DA2;
            6'd48  : entry = 24'h13CD3A;
            6'd49  : entry = 24'h124925;
            6'd50  : entry = 24'h10D0C3;
            6'd51  : entry = 24'h0F6381;
            6'd52  : entry = 24'h0E00D5;
            6'd53  : entry = 24'h0CA83F;
            6'd54  : entry = 24'h0B5948;
            6'd55  : entry = 24'h0A137D;
            6'd56  : entry = 24'h08D677;
            6'd57  : entry = 24'h07A1D2;
            6'd58  : entry = 24'h067532;
            6'd59  : entry = 24'h05503E;
            6'd60  : entry = 24'h0432A5;
            6'd61  : entry = 24'h031C1A;
            6'd62  : entry = 24'h020C52;
            default: entry = 24'h01030A;
        endcase
    end

    always @(*) begin
        case (index)
            6'd0   : next_entry = 24'h7C1764;
            6'd1   : next_entry = 24'h785B42;
            6'd2   : next_entry = 24'h74C867;
            6'd3   : next_entry = 24'h715BEF;
            6'd4   : next_entry = 24'h6E133E;
            6'd5   : next_entry = 24'h6AEBF5;
            6'd6   : next_entry = 24'h67E3ED;
            6'd7   : next_entry = 24'h64F92E;
            6'd8   : next_entry = 24'h6229ED;
            6'd9   : next_entry = 24'h5F7483;
            6'd10  : next_entry = 24'h5CD76E;
            6'd11  : next_entry = 24'h5A514A;
            6'd12  : next_entry = 24'h57E0CF;
            6'd13  : next_entry = 24'h5584CD;
            6'd14  : next_entry = 24'h533C2E;
            6'd15  : next_entry = 24'h5105EC;
            6'd16  : next_entry = 24'h4EE116;
            6'd17  : next_entry = 24'h4CCCCD;
            6'd18  : next_entry = 24'h4AC83F;
            6'd19  : next_entry = 24'h48D2AB;
            6'd20  : next_entry = 24'h46EB5A;
            6'd21  : next_entry = 24'h4511A3;
            6'd22  : next_entry = 24'h4344E6;
            6'd23  : next_entry = 24'h41848F;
            6'd24  : next_entry = 24'h3FD012;
            6'd25  : next_entry = 24'h3E26EB;
            6'd26  : next_entry = 24'h3C889F;
            6'd27  : next_entry = 24'h3AF4BA;
            6'd28  : next_entry = 24'h396ACE;
            6'd29  : next_entry = 24'h37EA74;
            6'd30  : next_entry = 24'h36734A;
            6'd31  : next_entry = 24'h3504F3;
            6'd32  : next_entry = 24'h32416A;
            6'd33  : next_entry = 24'h2F9D53;
            6'd34  : next_entry = 24'h2D166C;
            6'd35  : next_entry = 24'h2AAAAB;
            6'd36  : next_entry = 24'h285835;
            6'd37  : next_entry = 24'h261D5F;
            6'd38  : next_entry = 24'h23F8A2;
            6'd39  : next_entry = 24'h21E89B;
            6'd40  : next_entry = 24'h1FEC04;
            6'd41  : next_entry = 24'h1E01B3;
            6'd42  : next_entry = 24'h1C2896;
            6'd43  : next_entry = 24'h1A5FB2;
            6'd44  : next_entry = 24'h18A61F;
            6'd45  : next_entry = 24'h16FB06;
            6'd46  : next_entry = 24'h155DA2;
            6'd47  : next_entry = 24'h13CD3A;
            6'd48  : next_entry = 24'h124925;
            6'd49  : next_entry = 24'h10D0C3;
            6'd50  : next_entry = 24'h0F6381;
            6'd51  : next_entry = 24'h0E00D5;
            6'd52  : next_entry = 24'h0CA83F;
            6'd53  : next_entry = 24'h0B5948;
            6'd54  : next_entry = 24'h0A137D;
            6'd55  : next_entry = 24'h08D677;
            6'd56  : next_entry = 24'h07A1D2;
            6'd57  : next_entry = 24'h067532;
            6'd58  : next_entry = 24'h05503E;
            6'd59  : next_entry = 24'h0432A5;
            6'd60  : next_entry = 24'h031C1A;
            6'd61  : next_entry = 24'h020C52;
            6'd62  : next_entry = 24'h01030A;
            default: next_entry = 24'h000000;
        endcase
    end

endmodule
