// ==============================================================================
// vsu.v: Chongqing-VSU top level
// ==============================================================================

module vsu #(
    parameter THREADS = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    // West port
    input  wire [127:0] in_attr,
    input  wire [3:0]   in_index,
    input  wire [3:0]   in_thread,
    input  wire         in_last,
    input  wire         in_valid,
    output wire         in_ready,

    // East port
    output wire [127:0] out_vec,
    output wire [3:0]   out_mask,
    output wire [3:0]   out_slot,
    output wire [3:0]   out_thread,
    output wire         out_valid,
    input  wire         out_ready,

    // AHB-Lite
    input  wire         ahb_hsel,
    input  wire [31:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [2:0]   ahb_hburst,
    input  wire [3:0]   ahb_hprot,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata
);

    // ==========================================================================
    // Core reset
    // ==========================================================================

    wire core_rst_n;

    vsu_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    // ==========================================================================
    // Nets
    // ==========================================================================

    // Sequencer
    wire         choice_cycle;
    wire         head_valid;
    wire [3:0]   head_thread;
    wire [3:0]   head_index;
    wire         head_last;
    wire         head_pop;
    wire         buffer_empty;
    wire [127:0] popped_attr;
    wire         inject_load;
    wire         inject_const;
    wire [31:0]  inject_data;
    wire         read_a_enable;
    wire [8:0]   read_a_addr;
    wire         issue_valid;
    wire         issue_instr;
    wire         issue_load;
    wire         issue_cacc;
    wire         issue_write;
    wire [2:0]   issue_thread;
    wire [7:0]   issue_index;
    wire [1:0]   issue_component;
    wire [3:0]   issue_vector;
    wire [2:0]   issue_scalar;
    wire [3:0]   issue_wmask;
    wire         issue_sat;
    wire [4:0]   issue_dst;
    wire [9:0]   issue_a_mod;
    wire [4:0]   issue_b_reg;
    wire [9:0]   issue_b_mod;
    wire [3:0]   issue_c_reg;
    wire [9:0]   issue_c_mod;
    wire         const_write;
    wire [7:0]   const_index;
    wire         pipeline_busy;

    // Memories
    wire         fetch_enable;
    wire [7:0]   fetch_addr;
    wire [31:0]  fetch_data_lo;
    wire [31:0]  fetch_data_hi;
    wire         rf_p1_enable;
    wire [8:0]   rf_p1_addr;
    wire [127:0] rf_p1_rdata;
    wire         read_c_enable;
    wire [8:0]   read_c_addr;
    wire [3:0]   rf_p0_enable;
    wire         rf_p0_write;
    wire [8:0]   rf_p0_addr;
    wire [127:0] rf_p0_wdata;
    wire [127:0] rf_p0_rdata;

    // Lanes, DP tree and scalar slot
    wire [3:0]   op_valid;
    wire [3:0]   op_code;
    wire [127:0] op_a;
    wire [127:0] op_b;
    wire [127:0] op_c;
    wire [7:0]   op_sel_a;
    wire [7:0]   op_sel_b;
    wire [7:0]   op_sel_c;
    wire [2:0]   op_neg;
    wire [2:0]   op_abs;
    wire         op_sat;
    wire [3:0]   op_wmask;
    wire [127:0] lane_prod;
    wire [127:0] lane_res;
    wire [3:0]   lane_wmask;
    wire         dp_valid;
    wire         dp_four;
    wire         dp_sat;
    wire [31:0]  dp_result;
    wire         scalar_valid;
    wire [2:0]   scalar_op;
    wire         scalar_sat;
    wire [31:0]  scalar_operand;
    wire [31:0]  scalar_result;

    // Output buffer
    wire         push;
    wire [127:0] push_vec;
    wire [3:0]   push_mask;
    wire [3:0]   push_slot;
    wire [3:0]   push_thread;
    wire         output_pop;

    // AHB crossing and core side
    wire         xfer_req;
    wire         xfer_ack;
    wire         xfer_write;
    wire [13:0]  xfer_addr;
    wire [31:0]  xfer_wdata;
    wire [31:0]  xfer_rdata;
    wire         imem_enable_lo;
    wire         imem_enable_hi;
    wire         imem_write;
    wire [7:0]   imem_addr;
    wire [31:0]  imem_wdata;
    wire [31:0]  imem_rdata_lo;
    wire [31:0]  imem_rdata_hi;
    wire         cacc_request;
    wire         cacc_write;
    wire [7:0]   cacc_index;
    wire [1:0]   cacc_component;
    wire [31:0]  cacc_wdata;
    wire         cacc_grant;
    wire         cacc_done;
    wire [31:0]  cacc_rdata;
    wire [7:0]   prog_start;
    wire [7:0]   prog_end;
    wire         status_idle;
    wire         bad_thread;

    // ==========================================================================
    // Control and plumbing
    // ==========================================================================

    vsu_input_buffer u_input_buffer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .in_attr      (in_attr),
        .in_index     (in_index),
        .in_thread    (in_thread),
        .in_last      (in_last),
        .in_valid     (in_valid),
        .in_ready     (in_ready),
        .head_valid   (head_valid),
        .head_thread  (head_thread),
        .head_index   (head_index),
        .head_last    (head_last),
        .head_pop     (head_pop),
        .empty        (buffer_empty),
        .popped_attr  (popped_attr)
    );

    vsu_sequencer #(
        .THREADS (THREADS)
    ) u_sequencer (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .choice_cycle    (choice_cycle),
        .head_valid      (head_valid),
        .head_thread     (head_thread),
        .head_index      (head_index),
        .head_last       (head_last),
        .buffer_empty    (buffer_empty),
        .head_pop        (head_pop),
        .cacc_request    (cacc_request),
        .cacc_write      (cacc_write),
        .cacc_index      (cacc_index),
        .cacc_component  (cacc_component),
        .cacc_wdata      (cacc_wdata),
        .cacc_grant      (cacc_grant),
        .prog_start      (prog_start),
        .prog_end        (prog_end),
        .status_idle     (status_idle),
        .bad_thread      (bad_thread),
        .fetch_enable    (fetch_enable),
        .fetch_addr      (fetch_addr),
        .fetch_data_lo   (fetch_data_lo),
        .fetch_data_hi   (fetch_data_hi),
        .inject_load     (inject_load),
        .inject_const    (inject_const),
        .inject_data     (inject_data),
        .read_a_enable   (read_a_enable),
        .read_a_addr     (read_a_addr),
        .issue_valid     (issue_valid),
        .issue_instr     (issue_instr),
        .issue_load      (issue_load),
        .issue_cacc      (issue_cacc),
        .issue_write     (issue_write),
        .issue_thread    (issue_thread),
        .issue_index     (issue_index),
        .issue_component (issue_component),
        .issue_vector    (issue_vector),
        .issue_scalar    (issue_scalar),
        .issue_wmask     (issue_wmask),
        .issue_sat       (issue_sat),
        .issue_dst       (issue_dst),
        .issue_a_mod     (issue_a_mod),
        .issue_b_reg     (issue_b_reg),
        .issue_b_mod     (issue_b_mod),
        .issue_c_reg     (issue_c_reg),
        .issue_c_mod     (issue_c_mod),
        .const_write     (const_write),
        .const_index     (const_index),
        .output_pop      (output_pop),
        .pipeline_busy   (pipeline_busy)
    );

    vsu_operand u_operand (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .choice_cycle    (choice_cycle),
        .inject_load     (inject_load),
        .inject_const    (inject_const),
        .inject_data     (inject_data),
        .load_attr       (popped_attr),
        .read_a_enable   (read_a_enable),
        .read_a_addr     (read_a_addr),
        .issue_valid     (issue_valid),
        .issue_instr     (issue_instr),
        .issue_load      (issue_load),
        .issue_cacc      (issue_cacc),
        .issue_write     (issue_write),
        .issue_thread    (issue_thread),
        .issue_component (issue_component),
        .issue_vector    (issue_vector),
        .issue_scalar    (issue_scalar),
        .issue_wmask     (issue_wmask),
        .issue_sat       (issue_sat),
        .issue_a_mod     (issue_a_mod),
        .issue_b_reg     (issue_b_reg),
        .issue_b_mod     (issue_b_mod),
        .issue_c_reg     (issue_c_reg),
        .issue_c_mod     (issue_c_mod),
        .rf_p1_enable    (rf_p1_enable),
        .rf_p1_addr      (rf_p1_addr),
        .rf_p1_rdata     (rf_p1_rdata),
        .read_c_enable   (read_c_enable),
        .read_c_addr     (read_c_addr),
        .rf_p0_rdata     (rf_p0_rdata),
        .op_valid        (op_valid),
        .op_code         (op_code),
        .op_a            (op_a),
        .op_b            (op_b),
        .op_c            (op_c),
        .op_sel_a        (op_sel_a),
        .op_sel_b        (op_sel_b),
        .op_sel_c        (op_sel_c),
        .op_neg          (op_neg),
        .op_abs          (op_abs),
        .op_sat          (op_sat),
        .op_wmask        (op_wmask),
        .scalar_valid    (scalar_valid),
        .scalar_op       (scalar_op),
        .scalar_sat      (scalar_sat),
        .scalar_operand  (scalar_operand)
    );

    vsu_writeback u_writeback (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .choice_cycle    (choice_cycle),
        .issue_valid     (issue_valid),
        .issue_instr     (issue_instr),
        .issue_load      (issue_load),
        .issue_cacc      (issue_cacc),
        .issue_write     (issue_write),
        .issue_thread    (issue_thread),
        .issue_index     (issue_index),
        .issue_component (issue_component),
        .issue_vector    (issue_vector),
        .issue_scalar    (issue_scalar),
        .issue_wmask     (issue_wmask),
        .issue_sat       (issue_sat),
        .issue_dst       (issue_dst),
        .dp_valid        (dp_valid),
        .dp_four         (dp_four),
        .dp_sat          (dp_sat),
        .lane_res        (lane_res),
        .lane_wmask      (lane_wmask),
        .dp_result       (dp_result),
        .scalar_result   (scalar_result),
        .read_c_enable   (read_c_enable),
        .read_c_addr     (read_c_addr),
        .rf_p0_enable    (rf_p0_enable),
        .rf_p0_write     (rf_p0_write),
        .rf_p0_addr      (rf_p0_addr),
        .rf_p0_wdata     (rf_p0_wdata),
        .push            (push),
        .push_vec        (push_vec),
        .push_mask       (push_mask),
        .push_slot       (push_slot),
        .push_thread     (push_thread),
        .cacc_done       (cacc_done),
        .cacc_rdata      (cacc_rdata),
        .const_write     (const_write),
        .const_index     (const_index),
        .busy            (pipeline_busy)
    );

    vsu_output_buffer u_output_buffer (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .push        (push),
        .push_vec    (push_vec),
        .push_mask   (push_mask),
        .push_slot   (push_slot),
        .push_thread (push_thread),
        .out_valid   (out_valid),
        .out_vec     (out_vec),
        .out_mask    (out_mask),
        .out_slot    (out_slot),
        .out_thread  (out_thread),
        .out_ready   (out_ready),
        .pop         (output_pop)
    );

    // ==========================================================================
    // Register memories, one component each
    // ==========================================================================

    vsu_rf_sram u_rf0 (
        .clk       (clk),
        .p0_enable (rf_p0_enable[0]),
        .p0_write  (rf_p0_write),
        .p0_addr   (rf_p0_addr),
        .p0_wdata  (rf_p0_wdata[31:0]),
        .p0_rdata  (rf_p0_rdata[31:0]),
        .p1_enable (rf_p1_enable),
        .p1_addr   (rf_p1_addr),
        .p1_rdata  (rf_p1_rdata[31:0])
    );

    vsu_rf_sram u_rf1 (
        .clk       (clk),
        .p0_enable (rf_p0_enable[1]),
        .p0_write  (rf_p0_write),
        .p0_addr   (rf_p0_addr),
        .p0_wdata  (rf_p0_wdata[63:32]),
        .p0_rdata  (rf_p0_rdata[63:32]),
        .p1_enable (rf_p1_enable),
        .p1_addr   (rf_p1_addr),
        .p1_rdata  (rf_p1_rdata[63:32])
    );

    vsu_rf_sram u_rf2 (
        .clk       (clk),
        .p0_enable (rf_p0_enable[2]),
        .p0_write  (rf_p0_write),
        .p0_addr   (rf_p0_addr),
        .p0_wdata  (rf_p0_wdata[95:64]),
        .p0_rdata  (rf_p0_rdata[95:64]),
        .p1_enable (rf_p1_enable),
        .p1_addr   (rf_p1_addr),
        .p1_rdata  (rf_p1_rdata[95:64])
    );

    vsu_rf_sram u_rf3 (
        .clk       (clk),
        .p0_enable (rf_p0_enable[3]),
        .p0_write  (rf_p0_write),
        .p0_addr   (rf_p0_addr),
        .p0_wdata  (rf_p0_wdata[127:96]),
        .p0_rdata  (rf_p0_rdata[127:96]),
        .p1_enable (rf_p1_enable),
        .p1_addr   (rf_p1_addr),
        .p1_rdata  (rf_p1_rdata[127:96])
    );

    // ==========================================================================
    // Instruction store, port 0 from the AHB side and port 1 for the fetch
    // ==========================================================================

    vsu_imem_sram u_imem_lo (
        .clk       (clk),
        .p0_enable (imem_enable_lo),
        .p0_write  (imem_write),
        .p0_addr   (imem_addr),
        .p0_wdata  (imem_wdata),
        .p0_rdata  (imem_rdata_lo),
        .p1_enable (fetch_enable),
        .p1_addr   (fetch_addr),
        .p1_rdata  (fetch_data_lo)
    );

    vsu_imem_sram u_imem_hi (
        .clk       (clk),
        .p0_enable (imem_enable_hi),
        .p0_write  (imem_write),
        .p0_addr   (imem_addr),
        .p0_wdata  (imem_wdata),
        .p0_rdata  (imem_rdata_hi),
        .p1_enable (fetch_enable),
        .p1_addr   (fetch_addr),
        .p1_rdata  (fetch_data_hi)
    );

    // ==========================================================================
    // Lanes, components x, y, z and w
    // ==========================================================================

    vsu_lane u_lane0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[0]),
        .scan_out  (scan_out[0]),
        .op_valid  (op_valid[0]),
        .op_code   (op_code),
        .op_a      (op_a),
        .op_b      (op_b),
        .op_c      (op_c),
        .op_sel_a  (op_sel_a[1:0]),
        .op_sel_b  (op_sel_b[1:0]),
        .op_sel_c  (op_sel_c[1:0]),
        .op_neg    (op_neg),
        .op_abs    (op_abs),
        .op_sat    (op_sat),
        .op_wmask  (op_wmask[0]),
        .prod      (lane_prod[31:0]),
        .res       (lane_res[31:0]),
        .res_wmask (lane_wmask[0])
    );

    vsu_lane u_lane1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[1]),
        .scan_out  (scan_out[1]),
        .op_valid  (op_valid[1]),
        .op_code   (op_code),
        .op_a      (op_a),
        .op_b      (op_b),
        .op_c      (op_c),
        .op_sel_a  (op_sel_a[3:2]),
        .op_sel_b  (op_sel_b[3:2]),
        .op_sel_c  (op_sel_c[3:2]),
        .op_neg    (op_neg),
        .op_abs    (op_abs),
        .op_sat    (op_sat),
        .op_wmask  (op_wmask[1]),
        .prod      (lane_prod[63:32]),
        .res       (lane_res[63:32]),
        .res_wmask (lane_wmask[1])
    );

    vsu_lane u_lane2 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[2]),
        .scan_out  (scan_out[2]),
        .op_valid  (op_valid[2]),
        .op_code   (op_code),
        .op_a      (op_a),
        .op_b      (op_b),
        .op_c      (op_c),
        .op_sel_a  (op_sel_a[5:4]),
        .op_sel_b  (op_sel_b[5:4]),
        .op_sel_c  (op_sel_c[5:4]),
        .op_neg    (op_neg),
        .op_abs    (op_abs),
        .op_sat    (op_sat),
        .op_wmask  (op_wmask[2]),
        .prod      (lane_prod[95:64]),
        .res       (lane_res[95:64]),
        .res_wmask (lane_wmask[2])
    );

    vsu_lane u_lane3 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[3]),
        .scan_out  (scan_out[3]),
        .op_valid  (op_valid[3]),
        .op_code   (op_code),
        .op_a      (op_a),
        .op_b      (op_b),
        .op_c      (op_c),
        .op_sel_a  (op_sel_a[7:6]),
        .op_sel_b  (op_sel_b[7:6]),
        .op_sel_c  (op_sel_c[7:6]),
        .op_neg    (op_neg),
        .op_abs    (op_abs),
        .op_sat    (op_sat),
        .op_wmask  (op_wmask[3]),
        .prod      (lane_prod[127:96]),
        .res       (lane_res[127:96]),
        .res_wmask (lane_wmask[3])
    );

    // The top's own chains are stitched by the flow
    assign scan_out[7:4] = 4'b0000;

    // ==========================================================================
    // DP tree and scalar slot
    // ==========================================================================

    vsu_dptree u_dptree (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .in_valid   (dp_valid),
        .in_dp4     (dp_four),
        .in_sat     (dp_sat),
        .in_prod0   (lane_prod[31:0]),
        .in_prod1   (lane_prod[63:32]),
        .in_prod2   (lane_prod[95:64]),
        .in_prod3   (lane_prod[127:96]),
        .out_result (dp_result)
    );

    vsu_scalar u_scalar (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .in_valid   (scalar_valid),
        .in_op      (scalar_op),
        .in_sat     (scalar_sat),
        .in_operand (scalar_operand),
        .out_result (scalar_result)
    );

    // ==========================================================================
    // AHB-Lite slave and crossing
    // ==========================================================================

    vsu_ahb_slave #(
        .THREADS (THREADS)
    ) u_ahb_slave (
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .core_rst_n    (core_rst_n),
        .xfer_req      (xfer_req),
        .xfer_ack      (xfer_ack),
        .xfer_write    (xfer_write),
        .xfer_addr     (xfer_addr),
        .xfer_wdata    (xfer_wdata),
        .xfer_rdata    (xfer_rdata)
    );

    vsu_ahb_core u_ahb_core (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .hresetn        (hresetn),
        .xfer_req       (xfer_req),
        .xfer_write     (xfer_write),
        .xfer_addr      (xfer_addr),
        .xfer_wdata     (xfer_wdata),
        .xfer_ack       (xfer_ack),
        .xfer_rdata     (xfer_rdata),
        .choice_cycle   (choice_cycle),
        .imem_enable_lo (imem_enable_lo),
        .imem_enable_hi (imem_enable_hi),
        .imem_write     (imem_write),
        .imem_addr      (imem_addr),
        .imem_wdata     (imem_wdata),
        .imem_rdata_lo  (imem_rdata_lo),
        .imem_rdata_hi  (imem_rdata_hi),
        .cacc_request   (cacc_request),
        .cacc_write     (cacc_write),
        .cacc_index     (cacc_index),
        .cacc_component (cacc_component),
        .cacc_wdata     (cacc_wdata),
        .cacc_grant     (cacc_grant),
        .cacc_done      (cacc_done),
        .cacc_rdata     (cacc_rdata),
        .prog_start     (prog_start),
        .prog_end       (prog_end),
        .status_idle    (status_idle),
        .bad_thread     (bad_thread)
    );

endmodule
