// ==============================================================================
// vsu_scalar_table_lg2.v: logarithm table, written by gen_scalar_tables.py
// ==============================================================================

module vsu_scalar_table_lg2 (
    input  wire [5:0]  index,
    output reg  [23:0] entry,
    output reg  [23:0] next_entry
);

    // Entry j is round(2^23 * log2(1 + j/64))

    always @(*) begin
        case (index)
            6'd0   : entry = 24'h000000;
            6'd1   : entry = 24'h02DCF3;
            6'd2   : entry = 24'h05AEB5;
            6'd3   : entry = 24'h08759C;
            6'd4   : entry = 24'h0B31FB;
            6'd5   : entry = 24'h0DE421;
            6'd6   : entry = 24'h108C59;
            6'd7   : entry = 24'h132AEA;
            6'd8   : entry = 24'h15C01A;
            6'd9   : entry = 24'h184C2C;
            6'd10  : entry = 24'h1ACF5E;
            6'd11  : entry = 24'h1D49EE;
            6'd12  : entry = 24'h1FBC17;
            6'd13  : entry = 24'h222610;
            6'd14  : entry = 24'h24880F;
            6'd15  : entry = 24'h26E24A;
            6'd16  : entry = 24'h2934F1;
            6'd17  : entry = 24'h2B8034;
            6'd18  : entry = 24'h2DC444;
            6'd19  : entry = 24'h30014B;
            6'd20  : entry = 24'h323775;
            6'd21  : entry = 24'h3466EC;
            6'd22  : entry = 24'h368FD8;
            6'd23  : entry = 24'h38B25F;
            6'd24  : entry = 24'h3ACEA8;
            6'd25  : entry = 24'h3CE4D5;
            6'd26  : entry = 24'h3EF50B;
            6'd27  : entry = 24'h40FF6A;
            6'd28  : entry = 24'h430414;
            6'd29  : entry = 24'h450328;
            6'd30  : entry = 24'h46FCC4;
            6'd31  : entry = 24'h48F107;
            6'd32  : entry = 24'h4AE00D;
            6'd33  : entry = 24'h4CC9F2;
            6'd34  : entry = 24'h4EAED0;
            6'd35  : entry = 24'h508EC2;
            6'd36  : entry = 24'h5269E1;
            6'd37  : entry = 24'h544046;
            6'd38  : entry = 24'h561209;
            6'd39  : entry = 24'h57DF40;
            6'd40  : entry = 24'h59A802;
            6'd41  : entry = 24'h5B6C66;
            6'd42  : entry = 24'h5D2C7F;
            6'd43  : entry = 24'h5EE864;
            6'd44  : entry = 24'h60A027;
            6'd45  : entry = 24'h6253DD;
            6'd46  : entry = 24'h640398;
            6'd47  : entry = 24'h65AF6B;
            6'd48  : entry = 24'h675768;
            6'd49  : entry = 24'h68FBA0;
            6'd50  : entry = 24'h6A9C24;
            6'd51  : entry = 24'h6C3905;
            6'd52  : entry = 24'h6DD252;
            6'd53  : entry = 24'h6F681C;
            6'd54  : entry = 24'h70FA73;
            6'd55  : entry = 24'h728963;
            6'd56  : entry = 24'h7414FE;
            6'd57  : entry = 24'h759D50;
            6'd58  : entry = 24'h772267;
            6'd59  : entry = 24'h78A451;
            6'd60  : entry = 24'h7A231B;
            6'd61  : entry = 24'h7B9ED2;
            6'd62  : entry = 24'h7D1782;
            default: entry = 24'h7E8D38;
        endcase
    end

    always @(*) begin
        case (index)
            6'd0   : next_entry = 24'h02DCF3;
            6'd1   : next_entry = 24'h05AEB5;
            6'd2   : next_entry = 24'h08759C;
            6'd3   : next_entry = 24'h0B31FB;
            6'd4   : next_entry = 24'h0DE421;
            6'd5   : next_entry = 24'h108C59;
            6'd6   : next_entry = 24'h132AEA;
            6'd7   : next_entry = 24'h15C01A;
            6'd8   : next_entry = 24'h184C2C;
            6'd9   : next_entry = 24'h1ACF5E;
            6'd10  : next_entry = 24'h1D49EE;
            6'd11  : next_entry = 24'h1FBC17;
            6'd12  : next_entry = 24'h222610;
            6'd13  : next_entry = 24'h24880F;
            6'd14  : next_entry = 24'h26E24A;
            6'd15  : next_entry = 24'h2934F1;
            6'd16  : next_entry = 24'h2B8034;
            6'd17  : next_entry = 24'h2DC444;
            6'd18  : next_entry = 24'h30014B;
            6'd19  : next_entry = 24'h323775;
            6'd20  : next_entry = 24'h3466EC;
            6'd21  : next_entry = 24'h368FD8;
            6'd22  : next_entry = 24'h38B25F;
            6'd23  : next_entry = 24'h3ACEA8;
            6'd24  : next_entry = 24'h3CE4D5;
            6'd25  : next_entry = 24'h3EF50B;
            6'd26  : next_entry = 24'h40FF6A;
            6'd27  : next_entry = 24'h430414;
            6'd28  : next_entry = 24'h450328;
            6'd29  : next_entry = 24'h46FCC4;
            6'd30  : next_entry = 24'h48F107;
            6'd31  : next_entry = 24'h4AE00D;
            6'd32  : next_entry = 24'h4CC9F2;
            6'd33  : next_entry = 24'h4EAED0;
            6'd34  : next_entry = 24'h508EC2;
            6'd35  : next_entry = 24'h5269E1;
            6'd36  : next_entry = 24'h544046;
            6'd37  : next_entry = 24'h561209;
            6'd38  : next_entry = 24'h57DF40;
            6'd39  : next_entry = 24'h59A802;
            6'd40  : next_entry = 24'h5B6C66;
            6'd41  : next_entry = 24'h5D2C7F;
            6'd42  : next_entry = 24'h5EE864;
            6'd43  : next_entry = 24'h60A027;
            6'd44  : next_entry = 24'h6253DD;
            6'd45  : next_entry = 24'h640398;
            6'd46  : next_entry = 24'h65AF6B;
            6'd47  : next_entry = 24'h675768;
            6'd48  : next_entry = 24'h68FBA0;
            6'd49  : next_entry = 24'h6A9C24;
            6'd50  : next_entry = 24'h6C3905;
            6'd51  : next_entry = 24'h6DD252;
            6'd52  : next_entry = 24'h6F681C;
            6'd53  : next_entry = 24'h70FA73;
            6'd54  : next_entry = 24'h728963;
            6'd55  : next_entry = 24'h7414FE;
            6'd56  : next_entry = 24'h759D50;
            6'd57  : next_entry = 24'h772267;
            6'd58  : next_entry = 24'h78A451;
            6'd59  : next_entry = 24'h7A231B;
            6'd60  : next_entry = 24'h7B9ED2;
            6'd61  : next_entry = 24'h7D1782;
            6'd62  : next_entry = 24'h7E8D38;
            default: next_entry = 24'h800000;
        endcase
    end

endmodule
