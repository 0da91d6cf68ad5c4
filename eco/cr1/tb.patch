--- a/tb/vsu_tb.sv
+++ b/tb/vsu_tb.sv
@@ -82,13 +82,15 @@
   logic [2:0]   ahb_hburst = 3'd0;
   logic [3:0]   ahb_hprot  = 4'b0011;
   logic [31:0]  ahb_hwdata = '0;
+  logic         other_ready = 1'b1;
   wire          ahb_hready;
   wire          ahb_hreadyout;
   wire          ahb_hresp;
   wire  [31:0]  ahb_hrdata;
 
-  // Only slave on the bus, so its own ready closes the loop
-  assign ahb_hready = ahb_hreadyout;
+  // The slave's own ready closes the loop, and other_ready adds the wait
+  // states of a data phase that another slave answers
+  assign ahb_hready = ahb_hreadyout & other_ready;
 
   vsu dut (
     .clk           (clk),
@@ -143,6 +145,8 @@
     logic [31:0] wdata;
     logic [31:0] rdata;
     int          resp;
+    bit          user;
+    int          cycles;
   } transfer_t;
 
   // Case files
@@ -806,7 +810,7 @@
     ahb_hwrite = request.write;
     ahb_hsize  = request.size;
     ahb_hburst = request.burst;
-    ahb_hprot  = 4'(next_random());
+    ahb_hprot  = request.user ? 4'(next_random()) & 4'b1101 : 4'(next_random()) | 4'b0010;
     ahb_presentations++;
   endtask
 
@@ -866,8 +870,9 @@
           if ($isunknown(seen_hresp) || (!batch[data].write && !seen_hresp && $isunknown(seen_hrdata))) begin
             fail($sformatf("unknown response or read data for %h", batch[data].addr));
           end
-          batch[data].resp  = seen_hresp ? ERROR : OKAY;
-          batch[data].rdata = seen_hrdata;
+          batch[data].resp   = seen_hresp ? ERROR : OKAY;
+          batch[data].rdata  = seen_hrdata;
+          batch[data].cycles = waited + 1;
           ahb_transfers++;
           done        = data + 1;
           data        = -1;
@@ -942,7 +947,8 @@
   endtask
 
   // Consecutive words of one direction go out as INCR bursts
-  task automatic batch_add(input logic [31:0] addr, input bit write, input logic [31:0] wdata);
+  task automatic batch_add(input logic [31:0] addr, input bit write, input logic [31:0] wdata,
+                           input bit user = 1'b0);
     transfer_t request;
     bit        bursts;
     bit        sequential;
@@ -952,17 +958,20 @@
     sequential = 1'b0;
     if (bursts && batch.size() > 0) begin
       sequential = batch[batch.size() - 1].write == write &&
+                   batch[batch.size() - 1].user == user &&
                    batch[batch.size() - 1].addr + 4 == addr &&
                    addr[9:0] != 10'h0;
     end
-    request.addr  = addr;
-    request.write = write;
-    request.size  = 3'd2;
-    request.trans = sequential ? 2'b11 : 2'b10;
-    request.burst = bursts ? 3'b001 : 3'b000;
-    request.wdata = wdata;
-    request.rdata = '0;
-    request.resp  = -1;
+    request.addr   = addr;
+    request.write  = write;
+    request.size   = 3'd2;
+    request.trans  = sequential ? 2'b11 : 2'b10;
+    request.burst  = bursts ? 3'b001 : 3'b000;
+    request.wdata  = wdata;
+    request.rdata  = '0;
+    request.resp   = -1;
+    request.user   = user;
+    request.cycles = 0;
     batch.push_back(request);
   endtask
 
@@ -972,14 +981,16 @@
     forever begin
       wait (single_go);
       ahb_lock();
-      request.addr  = single_addr;
-      request.write = single_write;
-      request.size  = single_size;
-      request.trans = 2'b10;
-      request.burst = 3'(random_range(0, 1));
-      request.wdata = single_wdata;
-      request.rdata = '0;
-      request.resp  = -1;
+      request.addr   = single_addr;
+      request.write  = single_write;
+      request.size   = single_size;
+      request.trans  = 2'b10;
+      request.burst  = 3'(random_range(0, 1));
+      request.wdata  = single_wdata;
+      request.rdata  = '0;
+      request.resp   = -1;
+      request.user   = 1'b0;
+      request.cycles = 0;
       batch.push_back(request);
       ahb_run(single_now);
       single_rdata = batch[0].rdata;
@@ -2652,6 +2663,760 @@
   endtask
 
   // ============================================================================
+  // Run: user-mode writes refused
+  // ============================================================================
+
+  localparam int NO_RESPONSE = -1;
+
+  // Registers as the served writes of this run leave them
+  logic [7:0] prog_start_model = 8'h0;
+  logic [7:0] prog_end_model   = 8'h0;
+  logic [1:0] status_model     = 2'b01;
+  bit         core_in_reset    = 1'b0;
+
+  // Words that a user write was aimed at, read back at the end
+  logic [31:0] user_targets [$];
+
+  // Outcome owed to each transfer of the batch
+  int          wanted_resp [$];
+  logic [31:0] wanted_data [$];
+
+  function automatic bit mapped(input logic [31:0] addr);
+    return addr[15:0] < 16'h0800 || (addr[15:0] >= 16'h1000 && addr[15:0] < 16'h2010);
+  endfunction
+
+  function automatic logic [31:0] word_of(input logic [31:0] addr);
+    return {16'h0, addr[15:2], 2'b00};
+  endfunction
+
+  // Response under the map and the privilege rule
+  function automatic int expected_response(input logic [31:0] addr, input bit write, input logic [2:0] size,
+                                           input bit user);
+    if (size != 3'd2 || addr[1:0] != 2'd0 || !mapped(addr)) begin
+      return ERROR;
+    end
+    if (write && user) begin
+      return ERROR;
+    end
+    if (core_in_reset && word_of(addr) != THREADS_ADDR) begin
+      return ERROR;
+    end
+    return OKAY;
+  endfunction
+
+  function automatic logic [31:0] model_read(input logic [31:0] addr);
+    logic [15:0] offset;
+    offset = addr[15:0];
+    if (offset < 16'h1000) begin
+      return instruction_model[offset[10:2]];
+    end
+    if (offset < 16'h2000) begin
+      return constant_model[offset[11:2]];
+    end
+    case (offset[3:2])
+      2'd0:    return 32'(prog_start_model);
+      2'd1:    return 32'(prog_end_model);
+      2'd2:    return 32'(status_model);
+      default: return 32'(threads);
+    endcase
+  endfunction
+
+  task automatic model_write(input logic [31:0] addr, input logic [31:0] data);
+    logic [15:0] offset;
+    offset = addr[15:0];
+    if (offset < 16'h1000) begin
+      set_instruction(int'(offset[10:2]), data);
+    end else if (offset < 16'h2000) begin
+      set_constant(int'(offset[11:2]), data);
+    end else begin
+      case (offset[3:2])
+        2'd0: prog_start_model = data[7:0];
+        2'd1: prog_end_model   = data[7:0];
+        2'd2: status_model[1]  = status_model[1] & ~data[1];
+        default: ;
+      endcase
+    end
+  endtask
+
+  task automatic note_target(input logic [31:0] addr);
+    logic [31:0] word;
+    word = word_of(addr);
+    if (!mapped(word)) begin
+      return;
+    end
+    foreach (user_targets[i]) begin
+      if (user_targets[i] == word) begin
+        return;
+      end
+    end
+    user_targets.push_back(word);
+  endtask
+
+  // The low byte is the complement of the target's, which covers every bit
+  // that PROG_START and PROG_END keep, so a write that lands always shows in
+  // the read-back. STATUS gets its clear bit set.
+  function automatic logic [31:0] user_value(input logic [31:0] addr);
+    logic [31:0] value;
+    logic [31:0] old;
+    value = next_random();
+    if (!mapped(addr)) begin
+      return value;
+    end
+    if (word_of(addr) == STATUS_ADDR) begin
+      return value | 32'h2;
+    end
+    old = model_read(word_of(addr));
+    return {value[31:8], ~old[7:0]};
+  endfunction
+
+  task automatic check_outcome(input string what, input logic [31:0] addr, input bit write, input logic [2:0] size,
+                               input bit user, input int resp, input int cycles, input logic [31:0] rdata,
+                               input int resp_owed, input logic [31:0] data_owed);
+    string kind;
+    string transfer;
+    kind = "privileged";
+    if (user) begin
+      kind = "user";
+    end
+    kind = write ? {kind, " write"} : {kind, " read"};
+    transfer = $sformatf("%s of %h with size %0d", kind, addr, size);
+    if (resp != resp_owed) begin
+      fail($sformatf("%s: %s answered %s, %s expected", what, transfer, resp_name(resp), resp_name(resp_owed)));
+    end else if (resp == ERROR && cycles != 2) begin
+      fail($sformatf("%s: %s took %0d cycles to answer ERROR, 2 expected", what, transfer, cycles));
+    end else if (resp == OKAY && !write) begin
+      if (rdata !== data_owed) begin
+        fail($sformatf("%s: %s returned %h, expected %h", what, transfer, rdata, data_owed));
+      end else if (word_of(addr) == THREADS_ADDR && cycles != 1) begin
+        fail($sformatf("%s: %s took %0d cycles, 1 expected", what, transfer, cycles));
+      end
+    end
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // Batches through the master
+  // ----------------------------------------------------------------------------
+
+  // A served write updates the model at once, so later reads in the batch owe
+  // its value. The bus keeps their order.
+  task automatic user_add(input logic [31:0] addr, input bit write, input bit user,
+                          input logic [2:0] size = 3'd2, input logic [31:0] wdata = 32'h0);
+    int resp;
+    batch_add(addr, write, wdata, user);
+    batch[batch.size() - 1].size = size;
+    resp = expected_response(addr, write, size, user);
+    wanted_resp.push_back(resp);
+    wanted_data.push_back((resp == OKAY && !write) ? model_read(addr) : 32'h0);
+    if (resp == OKAY && write) begin
+      model_write(addr, wdata);
+    end
+    if (write && user) begin
+      note_target(addr);
+    end
+  endtask
+
+  task automatic user_write_add(input logic [31:0] addr, input logic [2:0] size = 3'd2);
+    user_add(addr, 1'b1, 1'b1, size, user_value(addr));
+  endtask
+
+  task automatic user_batch_run(input string what, input bit start_now = 1'b0);
+    ahb_run(start_now);
+    foreach (batch[i]) begin
+      check_outcome(what, batch[i].addr, batch[i].write, batch[i].size, batch[i].user, batch[i].resp,
+                    batch[i].cycles, batch[i].rdata, wanted_resp[i], wanted_data[i]);
+    end
+    batch.delete();
+    wanted_resp.delete();
+    wanted_data.delete();
+  endtask
+
+  // Privileged reads of every word given, against the model
+  task automatic read_back(input string what, input logic [31:0] words [$]);
+    ahb_lock();
+    foreach (words[i]) begin
+      user_add(words[i], 1'b0, 1'b0);
+    end
+    user_batch_run(what);
+    ahb_unlock();
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // Directed master
+  // ----------------------------------------------------------------------------
+
+  // Each transfer is presented a set number of cycles after the one before it
+  // was taken, or once its data phase has ended (delay -1). A transfer to
+  // another slave holds ahb_hready low through its wait states, and a
+  // withdrawn one is replaced by IDLE when ahb_hready rises, as a master does
+  // after another slave's ERROR.
+  typedef struct {
+    logic [31:0] addr;
+    logic        write;
+    logic [2:0]  size;
+    logic [3:0]  prot;
+    logic [31:0] wdata;
+    int          delay;
+    bit          other;
+    int          waits;
+    bit          withdraw;
+    int          resp_owed;
+    logic [31:0] data_owed;
+    int          resp;
+    int          cycles;
+    logic [31:0] rdata;
+  } directed_t;
+
+  directed_t directed [$];
+
+  task automatic directed_add(input logic [31:0] addr, input bit write, input logic [3:0] prot, input int delay,
+                              input logic [31:0] wdata = 32'h0, input bit withdraw = 1'b0,
+                              input logic [2:0] size = 3'd2);
+    directed_t request;
+    request.addr      = addr;
+    request.write     = write;
+    request.size      = size;
+    request.prot      = prot;
+    request.wdata     = wdata;
+    request.delay     = delay;
+    request.other     = 1'b0;
+    request.waits     = 0;
+    request.withdraw  = withdraw;
+    request.resp_owed = NO_RESPONSE;
+    request.data_owed = 32'h0;
+    request.resp      = NO_RESPONSE;
+    request.cycles    = 0;
+    request.rdata     = 32'h0;
+    if (!withdraw) begin
+      request.resp_owed = expected_response(addr, write, size, !prot[1]);
+      if (request.resp_owed == OKAY && !write) begin
+        request.data_owed = model_read(addr);
+      end else if (request.resp_owed == OKAY) begin
+        model_write(addr, wdata);
+      end
+    end
+    if (write && !prot[1]) begin
+      note_target(addr);
+    end
+    directed.push_back(request);
+  endtask
+
+  function automatic logic [3:0] user_prot();
+    return 4'(next_random()) & 4'b1101;
+  endfunction
+
+  function automatic logic [3:0] privileged_prot();
+    return 4'(next_random()) | 4'b0010;
+  endfunction
+
+  task automatic directed_user_write(input logic [31:0] addr, input int delay, input bit withdraw = 1'b0);
+    directed_add(addr, 1'b1, user_prot(), delay, user_value(addr), withdraw);
+  endtask
+
+  task automatic directed_other(input int waits, input int delay);
+    directed_t request;
+    request.addr      = next_random();
+    request.write     = 1'(next_random());
+    request.size      = 3'd2;
+    request.prot      = 4'(next_random());
+    request.wdata     = 32'h0;
+    request.delay     = delay;
+    request.other     = 1'b1;
+    request.waits     = waits;
+    request.withdraw  = 1'b0;
+    request.resp_owed = OKAY;
+    request.data_owed = 32'h0;
+    request.resp      = NO_RESPONSE;
+    request.cycles    = 0;
+    request.rdata     = 32'h0;
+    directed.push_back(request);
+  endtask
+
+  task automatic directed_present(input directed_t request);
+    ahb_hsel   = !request.other;
+    ahb_htrans = 2'b10;
+    ahb_haddr  = request.addr;
+    ahb_hwrite = request.write;
+    ahb_hsize  = request.size;
+    ahb_hburst = 3'd0;
+    ahb_hprot  = request.prot;
+  endtask
+
+  task automatic directed_run(input string what);
+    int count;
+    int next;
+    int data;
+    int since;
+    int stall;
+    bit presenting;
+    bit ready;
+    bit error_first;
+
+    count       = directed.size();
+    next        = 0;
+    data        = -1;
+    since       = 0;
+    stall       = 0;
+    presenting  = 1'b0;
+    error_first = 1'b0;
+    ahb_active  = 1'b1;
+    @(posedge hclk);
+    #1;
+
+    forever begin
+      // Drive the cycle
+      if (data >= 0 && directed[data].other && stall > 0) begin
+        other_ready = 1'b0;
+        stall--;
+      end else begin
+        other_ready = 1'b1;
+      end
+      ahb_hwdata = (data >= 0 && directed[data].write && !directed[data].other) ? directed[data].wdata
+                                                                               : next_random();
+      if (presenting && directed[next].withdraw && other_ready) begin
+        next++;
+        presenting = 1'b0;
+        ahb_hsel   = 1'b0;
+        ahb_htrans = 2'b00;
+      end else if (!presenting && next < count &&
+                   (directed[next].delay < 0 ? data < 0 : since >= directed[next].delay)) begin
+        directed_present(directed[next]);
+        presenting = 1'b1;
+      end else if (!presenting) begin
+        ahb_idle_address();
+      end
+
+      @(posedge hclk);
+      ready = seen_hreadyout === 1'b1 && other_ready;
+      since++;
+
+      // Data phase of this slave
+      if (data >= 0 && !directed[data].other) begin
+        directed[data].cycles++;
+        if ($isunknown({seen_hreadyout, seen_hresp})) begin
+          fail($sformatf("%s: unknown response to %h", what, directed[data].addr));
+        end
+        if (seen_hreadyout === 1'b1) begin
+          if (seen_hresp === 1'b1 && !error_first) begin
+            fail($sformatf("%s: ERROR response to %h without its first cycle", what, directed[data].addr));
+          end
+          if (seen_hresp === 1'b0 && error_first) begin
+            fail($sformatf("%s: OKAY after the first ERROR cycle for %h", what, directed[data].addr));
+          end
+          directed[data].resp  = (seen_hresp === 1'b1) ? ERROR : OKAY;
+          directed[data].rdata = seen_hrdata;
+          ahb_transfers++;
+          data        = -1;
+          error_first = 1'b0;
+        end else begin
+          if (seen_hresp === 1'b1) begin
+            if (error_first) begin
+              fail($sformatf("%s: first ERROR cycle repeated for %h", what, directed[data].addr));
+            end
+            error_first = 1'b1;
+          end else if (error_first) begin
+            fail($sformatf("%s: ERROR response to %h broken off", what, directed[data].addr));
+          end
+          if (directed[data].cycles > 500) begin
+            fail($sformatf("%s: transfer to %h not completed in 500 hclk cycles", what, directed[data].addr));
+            finish_run();
+          end
+        end
+
+      // Otherwise idle, through another slave's data phase too
+      end else begin
+        if (seen_hreadyout !== 1'b1 || seen_hresp !== 1'b0) begin
+          fail($sformatf("%s: hreadyout %b hresp %b with no data phase of this slave", what,
+                         seen_hreadyout, seen_hresp));
+        end
+        if (data >= 0 && ready) begin
+          directed[data].resp = OKAY;
+          data = -1;
+        end
+      end
+
+      // Address phase
+      if (presenting && ready) begin
+        data       = next;
+        next++;
+        presenting = 1'b0;
+        since      = 0;
+        stall      = directed[data].other ? directed[data].waits : 0;
+      end
+
+      if (data < 0 && !presenting && next >= count) begin
+        break;
+      end
+      #1;
+    end
+    #1;
+    ahb_idle_address();
+    other_ready = 1'b1;
+    ahb_active  = 1'b0;
+
+    foreach (directed[i]) begin
+      if (!directed[i].other) begin
+        check_outcome(what, directed[i].addr, directed[i].write, directed[i].size, !directed[i].prot[1],
+                      directed[i].resp, directed[i].cycles, directed[i].rdata, directed[i].resp_owed,
+                      directed[i].data_owed);
+      end
+    end
+    directed.delete();
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // Steps of the run
+  // ----------------------------------------------------------------------------
+
+  task automatic raise_bad_thread();
+    send_bad_attribute(15, 3, 1'b1);
+    idle_inputs();
+    settle(40);
+    status_model = 2'b11;
+    check_status(32'h3);
+  endtask
+
+  // A random mix over the targets, a tenth of it to refused addresses
+  task automatic user_mix(input string what, input logic [31:0] targets [$], input int count);
+    logic [31:0] unmapped [6] = '{32'h0800, 32'h0FFC, 32'h2010, 32'h3000, 32'h8004, 32'hFFFC};
+    logic [31:0] addr;
+    logic [2:0]  size;
+    bit          write;
+    bit          user;
+
+    ahb_lock();
+    for (int n = 0; n < count; n++) begin
+      addr  = targets[random_range(0, targets.size() - 1)];
+      size  = 3'd2;
+      write = random_range(0, 99) < 60;
+      user  = 1'(next_random());
+      if (random_range(0, 9) == 0) begin
+        case (random_range(0, 2))
+          0:       addr = unmapped[random_range(0, 5)];
+          1:       addr = addr + 32'(random_range(1, 3));
+          // Sizes 3 to 7, 0 and 1
+          default: size = 3'(random_range(3, 9));
+        endcase
+      end
+      user_add(addr, write, user, size, (write && user) ? user_value(addr) : next_random());
+    end
+    user_batch_run(what);
+    ahb_unlock();
+  endtask
+
+  task automatic run_user_mode();
+    logic [31:0] unmapped [10] = '{32'h0800, 32'h0C04, 32'h0FFC, 32'h2010, 32'h201C, 32'h2FFC,
+                                   32'h3000, 32'h8000, 32'hF00C, 32'hFFFC};
+    logic [31:0] registers [4] = '{PROG_START_ADDR, PROG_END_ADDR, STATUS_ADDR, THREADS_ADDR};
+    logic [31:0] words [$];
+    logic [31:0] targets [$];
+    logic [31:0] checked [$];
+    logic [31:0] word;
+    logic [31:0] constant;
+    int          start;
+
+    // Known contents, with BAD_THREAD set
+    fill_unknown(1);
+    write_okay(PROG_START_ADDR, 32'h5A);
+    write_okay(PROG_END_ADDR, 32'hA5);
+    prog_start_model = 8'h5A;
+    prog_end_model   = 8'hA5;
+    raise_bad_thread();
+    ahb_bursts = 1'b0;
+
+    // Both words of instructions at the ends and in between, and constants
+    words = '{32'h0000, 32'h0004, 32'h0008, 32'h000C, 32'h02A8, 32'h02AC, 32'h0550, 32'h0554,
+              32'h07F8, 32'h07FC, 32'h1000, 32'h1004, 32'h1008, 32'h100C, 32'h1554, 32'h1AA8,
+              32'h1FF8, 32'h1FFC};
+    words.push_back(32'(8 * random_range(1, 254)));
+    words.push_back(32'(8 * random_range(1, 254) + 4));
+    words.push_back(constant_address(random_range(4, 1019)));
+    targets = words;
+    foreach (registers[i]) begin
+      targets.push_back(registers[i]);
+    end
+
+    // User write to each target alone, read back by both kinds of read
+    ahb_pipelined = 1'b0;
+    foreach (targets[i]) begin
+      ahb_lock();
+      user_write_add(targets[i]);
+      user_batch_run("user write alone");
+      user_add(targets[i], 1'b0, 1'b0);
+      user_add(targets[i], 1'b0, 1'b1);
+      user_batch_run("read after a user write");
+      ahb_unlock();
+    end
+
+    // The same back to back with the reads
+    ahb_pipelined = 1'b1;
+    foreach (targets[i]) begin
+      ahb_lock();
+      user_write_add(targets[i]);
+      user_add(targets[i], 1'b0, 1'b0);
+      user_write_add(targets[i]);
+      user_add(targets[i], 1'b0, 1'b1);
+      user_batch_run("user write and reads back to back");
+      ahb_unlock();
+    end
+
+    // Address bits 31:16 stay ignored
+    ahb_lock();
+    user_add(32'hFFFF_2000, 1'b1, 1'b1, 3'd2, 32'h0000_00C3);
+    user_add(32'h0001_0008, 1'b1, 1'b1, 3'd2, ~instruction_model[2]);
+    user_add(32'h8000_1004, 1'b1, 1'b1, 3'd2, ~constant_model[1]);
+    user_add(32'h5A5A_2008, 1'b1, 1'b1, 3'd2, 32'hFFFF_FFFF);
+    user_add(32'h0000_2000, 1'b0, 1'b1);
+    user_add(32'h0000_0008, 1'b0, 1'b0);
+    user_add(32'h0000_1004, 1'b0, 1'b1);
+    user_add(32'hA5A5_2000, 1'b0, 1'b1);
+    user_add(32'hFFFF_0008, 1'b0, 1'b1);
+    user_add(32'h7FFF_1004, 1'b0, 1'b0);
+    user_add(32'h0001_2008, 1'b0, 1'b1);
+    user_add(32'hFFFF_200C, 1'b0, 1'b1);
+    user_batch_run("high address bits");
+    ahb_unlock();
+
+    // STATUS keeps BAD_THREAD through user writes of 1 to it, and a served
+    // write then shows the bit clears
+    ahb_lock();
+    user_add(STATUS_ADDR, 1'b1, 1'b1, 3'd2, 32'h0000_0002);
+    user_add(STATUS_ADDR, 1'b0, 1'b0);
+    user_add(STATUS_ADDR, 1'b1, 1'b1, 3'd2, 32'hFFFF_FFFF);
+    user_add(STATUS_ADDR, 1'b0, 1'b1);
+    user_add(STATUS_ADDR, 1'b1, 1'b0, 3'd2, 32'hFFFF_FFFD);
+    user_add(STATUS_ADDR, 1'b0, 1'b1);
+    user_add(STATUS_ADDR, 1'b1, 1'b0, 3'd2, 32'h0000_0002);
+    user_add(STATUS_ADDR, 1'b0, 1'b0);
+    user_batch_run("STATUS");
+    ahb_unlock();
+    raise_bad_thread();
+
+    // THREADS: the privileged write is ignored with OKAY, the user write refused
+    ahb_lock();
+    user_add(THREADS_ADDR, 1'b1, 1'b1, 3'd2, 32'h0000_0000);
+    user_add(THREADS_ADDR, 1'b0, 1'b1);
+    user_add(THREADS_ADDR, 1'b1, 1'b0, 3'd2, 32'h0000_0000);
+    user_add(THREADS_ADDR, 1'b0, 1'b0);
+    user_add(THREADS_ADDR, 1'b1, 1'b1, 3'd2, 32'hFFFF_FFFF);
+    user_add(THREADS_ADDR, 1'b0, 1'b1);
+    user_batch_run("THREADS");
+    ahb_unlock();
+
+    // Refused at any privilege: wrong sizes, misaligned and unmapped
+    foreach (targets[i]) begin
+      ahb_lock();
+      for (int size = 0; size < 8; size++) begin
+        if (size != 2) begin
+          user_write_add(targets[i], 3'(size));
+          user_add(targets[i], 1'b0, 1'b1, 3'(size));
+        end
+      end
+      for (int offset = 1; offset < 4; offset++) begin
+        user_write_add(targets[i] + 32'(offset));
+        user_add(targets[i] + 32'(offset), 1'b0, 1'b1);
+        user_write_add(targets[i] + 32'(offset), 3'(offset - 1));
+      end
+      user_add(targets[i], 1'b0, 1'b0);
+      user_batch_run("refused sizes and alignments");
+      ahb_unlock();
+    end
+    ahb_lock();
+    foreach (unmapped[i]) begin
+      user_write_add(unmapped[i]);
+      user_write_add(unmapped[i] | 32'h5A5A_0000);
+      user_add(unmapped[i], 1'b0, 1'b1);
+      user_add(unmapped[i], 1'b1, 1'b0, 3'd2, next_random());
+    end
+    user_batch_run("unmapped addresses");
+    ahb_unlock();
+    read_back("after the refused transfers", targets);
+
+    // A user burst over consecutive constants, then a privileged one
+    ahb_bursts = 1'b1;
+    ahb_lock();
+    for (int i = 0; i < 8; i++) begin
+      user_write_add(constant_address(64 + i));
+    end
+    for (int i = 0; i < 8; i++) begin
+      user_add(constant_address(64 + i), 1'b0, 1'b1);
+    end
+    for (int i = 0; i < 8; i++) begin
+      user_add(constant_address(64 + i), 1'b1, 1'b0, 3'd2, next_random());
+    end
+    for (int i = 0; i < 8; i++) begin
+      user_add(constant_address(64 + i), 1'b0, 1'b1);
+    end
+    user_batch_run("bursts");
+    ahb_unlock();
+    ahb_bursts = 1'b0;
+
+    // Random mixes, pipelined and then one transfer at a time
+    for (int pass = 0; pass < 4; pass++) begin
+      ahb_pipelined = (pass != 3);
+      user_mix($sformatf("mix %0d", pass), targets, 60);
+    end
+    ahb_pipelined = 1'b1;
+    read_back("after the mixes", targets);
+    raise_bad_thread();
+
+    // User write in the first or second ERROR cycle, or after the response,
+    // of a refused transfer and of a refused user write
+    ahb_lock();
+    for (int delay = -1; delay < 2; delay++) begin
+      for (int previous = 0; previous < 2; previous++) begin
+        word = words[random_range(0, words.size() - 1)];
+        if (previous == 0) begin
+          directed_add(unmapped[random_range(0, 9)], 1'b1, privileged_prot(), 0, next_random());
+        end else begin
+          directed_user_write(registers[random_range(0, 3)], 0);
+        end
+        directed_user_write(word, delay);
+        directed_add(word, 1'b0, user_prot(), delay);
+        directed_user_write(registers[random_range(0, 3)], delay);
+        directed_add(word, 1'b1, privileged_prot(), delay, next_random());
+        directed_user_write(word, delay);
+        directed_add(word, 1'b0, privileged_prot(), delay);
+        directed_run($sformatf("after an ERROR, delay %0d", delay));
+      end
+    end
+    ahb_unlock();
+
+    // User write presented in each wait state of a served transfer, and right
+    // after its OKAY
+    ahb_lock();
+    for (int delay = -1; delay < 16; delay++) begin
+      word = words[random_range(0, words.size() - 1)];
+      case (delay % 3)
+        0:       directed_add(constant_address(random_range(100, 199)), 1'b1, privileged_prot(), 0, next_random());
+        1:       directed_add(32'(4 * random_range(0, 511)), 1'b0, user_prot(), 0);
+        default: directed_add(registers[random_range(0, 2)], 1'b0, privileged_prot(), 0);
+      endcase
+      directed_user_write(word, delay);
+      directed_add(word, 1'b0, privileged_prot(), -1);
+      directed_run($sformatf("wait state %0d", delay));
+    end
+    directed_add(THREADS_ADDR, 1'b0, user_prot(), 0);
+    directed_user_write(words[0], 0);
+    directed_add(THREADS_ADDR, 1'b1, privileged_prot(), 0, next_random());
+    directed_user_write(words[1], 0);
+    directed_add(THREADS_ADDR, 1'b0, privileged_prot(), 0);
+    directed_user_write(words[2], -1);
+    directed_add(words[0], 1'b0, privileged_prot(), 0);
+    directed_add(words[1], 1'b0, privileged_prot(), 0);
+    directed_add(words[2], 1'b0, privileged_prot(), 0);
+    directed_run("after THREADS");
+    ahb_unlock();
+
+    // Presented while another slave holds ahb_hready low: withdrawn, or
+    // taken once ahb_hready rises
+    ahb_lock();
+    for (int waits = 1; waits < 5; waits++) begin
+      word = words[random_range(0, words.size() - 1)];
+      directed_other(waits, 0);
+      directed_user_write(word, 0, 1'b1);
+      directed_other(waits, 1);
+      directed_add(word, 1'b1, privileged_prot(), 0, next_random(), 1'b1);
+      directed_other(waits, 1);
+      directed_user_write(word, waits - 1);
+      directed_add(word, 1'b0, privileged_prot(), 0);
+      directed_other(waits, 1);
+      directed_user_write(registers[random_range(0, 2)], 0, 1'b1);
+      directed_other(waits, 1);
+      directed_add(word, 1'b1, privileged_prot(), 0, next_random());
+      directed_add(word, 1'b0, user_prot(), 0);
+      directed_run($sformatf("another slave with %0d wait states", waits));
+    end
+    ahb_unlock();
+
+    // Every protection value on a register and both memories
+    ahb_lock();
+    for (int prot = 0; prot < 16; prot++) begin
+      foreach (words[i]) begin
+        if (i % 6 == prot % 6) begin
+          directed_add(words[i], 1'b1, 4'(prot), 0, user_value(words[i]));
+          directed_add(words[i], 1'b0, 4'(next_random()), 0);
+        end
+      end
+      directed_add(PROG_END_ADDR, 1'b1, 4'(prot), 0, user_value(PROG_END_ADDR));
+      directed_add(PROG_END_ADDR, 1'b0, 4'(15 - prot), 0);
+    end
+    directed_run("protection values");
+    ahb_unlock();
+    read_back("after the directed transfers", targets);
+
+    // Core reset: user writes refused on both counts, the privileged write
+    // after each refused as a core resource in reset
+    word     = words[random_range(0, 9)];
+    constant = words[random_range(10, 17)];
+    @(posedge clk);
+    #1;
+    assert_core_reset();
+    start = cycle;
+    settle(12);
+    core_in_reset = 1'b1;
+    ahb_lock();
+    user_write_add(word);
+    user_add(word, 1'b1, 1'b0, 3'd2, next_random());
+    user_write_add(constant);
+    user_add(constant, 1'b1, 1'b0, 3'd2, next_random());
+    user_add(constant, 1'b0, 1'b1);
+    foreach (registers[i]) begin
+      user_write_add(registers[i]);
+      user_add(registers[i], 1'b1, 1'b0, 3'd2, next_random());
+      user_add(registers[i], 1'b0, 1'b1);
+    end
+    user_write_add(unmapped[0]);
+    user_add(THREADS_ADDR, 1'b0, 1'b0);
+    user_batch_run("in the core reset");
+    ahb_unlock();
+    while (cycle - start < CORE_RESET_CYCLES) begin
+      settle(1);
+    end
+    core_in_reset = 1'b0;
+    prog_start_model = 8'h0;
+    prog_end_model   = 8'h0;
+    status_model     = 2'b01;
+
+    // A user write in the first hclk cycle after release is refused whether
+    // or not the fabric already sees the core running
+    @(posedge clk);
+    #1;
+    release_core_reset();
+    ahb_lock();
+    user_write_add(PROG_END_ADDR);
+    user_batch_run("first hclk cycle after the core reset", 1'b1);
+    ahb_unlock();
+    wait_core_ready();
+    checked = '{word, constant};
+    foreach (registers[i]) begin
+      checked.push_back(registers[i]);
+    end
+    read_back("after the core reset", checked);
+
+    // User and privileged writes back to back, in both orders
+    ahb_lock();
+    user_write_add(word);
+    user_add(word, 1'b1, 1'b0, 3'd2, next_random());
+    user_add(constant, 1'b1, 1'b0, 3'd2, next_random());
+    user_write_add(constant);
+    user_write_add(PROG_START_ADDR);
+    user_add(PROG_START_ADDR, 1'b1, 1'b0, 3'd2, 32'h0000_0033);
+    user_add(PROG_END_ADDR, 1'b1, 1'b0, 3'd2, 32'h0000_0044);
+    user_write_add(PROG_END_ADDR);
+    user_add(word, 1'b0, 1'b1);
+    user_add(constant, 1'b0, 1'b0);
+    user_add(PROG_START_ADDR, 1'b0, 1'b1);
+    user_add(PROG_END_ADDR, 1'b0, 1'b0);
+    user_batch_run("user and privileged writes after the core reset");
+    ahb_unlock();
+
+    // Every word that a user write was aimed at, then both memories whole
+    read_back("words aimed at by user writes", user_targets);
+    check_memories("after the user writes", 1);
+    $display("%0d words aimed at by user writes", user_targets.size());
+  endtask
+
+  // ============================================================================
   // Main
   // ============================================================================
 
@@ -2782,10 +3547,18 @@
     end
   end
 
+  initial begin : user_mode_run
+    wait (run_go);
+    if (test_name == "user_mode") begin
+      run_user_mode();
+      run_done = 1'b1;
+    end
+  end
+
   initial begin : unknown_run
     wait (run_go);
     if (!(test_name inside {"workload", "transform", "ops", "random", "threads", "ahb", "latency",
-                            "reset_core", "reset_fabric", "reset_both", "race"})) begin
+                            "reset_core", "reset_fabric", "reset_both", "race", "user_mode"})) begin
       fail($sformatf("unknown test %s", test_name));
       run_done = 1'b1;
     end
