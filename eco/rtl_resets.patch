diff --git a/rtl/async_fifo.sv b/rtl/async_fifo.sv
index 5927b8f..0a03e42 100644
--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -6,7 +6,8 @@ module async_fifo #(
   parameter int WIDTH         = 32,
   parameter int ADDR_W        = 4,
   parameter bit GATE_STORE    = 1'b1,
-  parameter bit REGISTER_HEAD = 1'b1
+  parameter bit REGISTER_HEAD = 1'b1,
+  parameter bit FLUSH         = 1'b0
 ) (
   // write side
   input  logic              wr_clk,
@@ -19,18 +20,27 @@ module async_fifo #(
   input  logic [WIDTH-1:0]  wr_data,
   output logic              wr_full,
   output logic [ADDR_W:0]   wr_level,
+  input  logic              wr_flush_n,
+  input  logic [WIDTH-1:0]  wr_token_data,
+  output logic              wr_token_due,
+  output logic              wr_token_push,
 
   // read side
   input  logic              rd_clk,
   input  logic              rd_rst_n,
   input  logic              rd_en,
   output logic              rd_valid,
-  output logic [WIDTH-1:0]  rd_data
+  output logic [WIDTH-1:0]  rd_data,
+  input  logic              rd_flush_n,
+  output logic              rd_token,
+  output logic [WIDTH-1:0]  rd_token_data
 );
 
-  localparam int DEPTH = 1 << ADDR_W;
+  localparam int DEPTH   = 1 << ADDR_W;
+  localparam int STORE_W = WIDTH + 1;
 
-  logic [DEPTH-1:0][WIDTH-1:0] store;
+  logic [DEPTH-1:0][STORE_W-1:0] store;
+  logic [STORE_W-1:0]            store_data;
 
   logic [ADDR_W:0] wr_bin;
   logic [ADDR_W:0] wr_bin_next;
@@ -49,7 +59,37 @@ module async_fifo #(
   // Write pointer
   // --------------------------------------------------------------------------
 
-  assign push        = wr_en & ~wr_full;
+  // --------------------------------------------------------------------------
+  // Flush token
+  // --------------------------------------------------------------------------
+
+  // A port reset of either side must empty the FIFO, but a pointer that jumps
+  // back to zero is no Gray step, and the other side would read garbage. The
+  // pointers therefore stay on wr_rst_n and rd_rst_n, which clear both sides
+  // together. After its flush the write side sends one token ahead of any
+  // word, and the read side drops every word from its own flush up to a
+  // token. Each flush lasts at least 40 ns with both clocks running, which
+  // the other side sees before the token can arrive. Both start in the flush
+  // state, so that the first token after wr_rst_n pairs with it.
+  logic token_due;
+
+  if (FLUSH) begin : g_token
+    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
+      if (!wr_rst_n) begin
+        token_due <= 1'b1;
+      end else begin
+        token_due <= ~wr_flush_n | (token_due & ~wr_token_push);
+      end
+    end
+  end else begin : g_no_token
+    assign token_due = 1'b0;
+  end
+
+  assign wr_token_due  = token_due;
+  assign wr_token_push = token_due & wr_flush_n & ~wr_full;
+
+  assign push        = wr_token_push | (wr_en & ~wr_full & ~token_due);
+  assign store_data  = wr_token_push ? {1'b1, wr_token_data} : {1'b0, wr_data};
   assign wr_bin_next = wr_bin + 1'b1;
 
   always_ff @(posedge wr_clk or negedge wr_rst_n) begin
@@ -99,8 +139,8 @@ module async_fifo #(
 
   if (GATE_STORE) begin : g_gated
     for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
-      logic             entry_clk;
-      logic [WIDTH-1:0] entry_word;
+      logic               entry_clk;
+      logic [STORE_W-1:0] entry_word;
 
       // Each entry is clocked only in the cycle that writes it, so it needs
       // no hold multiplexer.
@@ -115,7 +155,7 @@ module async_fifo #(
         if (!wr_rst_n) begin
           entry_word <= '0;
         end else begin
-          entry_word <= wr_data;
+          entry_word <= store_data;
         end
       end
 
@@ -126,7 +166,7 @@ module async_fifo #(
       if (!wr_rst_n) begin
         store <= '0;
       end else if (push) begin
-        store[wr_bin[ADDR_W-1:0]] <= wr_data;
+        store[wr_bin[ADDR_W-1:0]] <= store_data;
       end
     end
   end
@@ -144,9 +184,41 @@ module async_fifo #(
     );
   end
 
+  // --------------------------------------------------------------------------
+  // Dropped words
+  // --------------------------------------------------------------------------
+
+  // A word at the head is dropped while the read side flushes, and a token
+  // is always dropped. Dropping moves the pointer as a pop does.
+  logic               dropping;
+  logic               head_ready;
+  logic [STORE_W-1:0] head_store;
+  logic               head_token;
+  logic               drop;
+
+  assign head_token = FLUSH & head_store[WIDTH];
+  assign drop       = head_ready & (dropping | head_token);
+
+  if (FLUSH) begin : g_dropping
+    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
+      if (!rd_rst_n) begin
+        dropping <= 1'b1;
+      end else begin
+        dropping <= ~rd_flush_n | (dropping & ~(drop & head_token));
+      end
+    end
+  end else begin : g_no_dropping
+    assign dropping = 1'b0;
+  end
+
+  assign rd_token      = drop & head_token;
+  assign rd_token_data = head_store[WIDTH-1:0];
+  assign rd_valid      = head_ready & ~dropping & ~head_token;
+  assign rd_data       = head_store[WIDTH-1:0];
+
   // The pointer seen by the write side moves at the pop, so the head
   // register adds no room and the level keeps its meaning.
-  assign pop         = rd_en & rd_valid;
+  assign pop         = (rd_en & rd_valid) | drop;
   assign rd_bin_next = rd_bin + 1'b1;
 
   always_ff @(posedge rd_clk or negedge rd_rst_n) begin
@@ -164,12 +236,12 @@ module async_fifo #(
   // --------------------------------------------------------------------------
 
   if (REGISTER_HEAD) begin : g_head_register
-    logic [ADDR_W:0]  fetch_bin;
-    logic [ADDR_W:0]  fetch_bin_next;
-    logic [ADDR_W:0]  fetch_gray;
-    logic             fetch;
-    logic             head_valid;
-    logic [WIDTH-1:0] head_word;
+    logic [ADDR_W:0]    fetch_bin;
+    logic [ADDR_W:0]    fetch_bin_next;
+    logic [ADDR_W:0]    fetch_gray;
+    logic               fetch;
+    logic               head_valid;
+    logic [STORE_W-1:0] head_word;
 
     // The next entry moves into the head register as the head is popped, so
     // a crossing path ends at this register after the read multiplexer and
@@ -218,12 +290,12 @@ module async_fifo #(
       end
     end
 
-    assign rd_valid = head_valid;
-    assign rd_data  = head_word;
+    assign head_ready = head_valid;
+    assign head_store = head_word;
   end else begin : g_head_direct
     // Show-ahead: the head entry is on rd_data whenever rd_valid is high
-    assign rd_valid = rd_gray != wr_gray_sync;
-    assign rd_data  = store[rd_bin[ADDR_W-1:0]];
+    assign head_ready = rd_gray != wr_gray_sync;
+    assign head_store = store[rd_bin[ADDR_W-1:0]];
   end
 
 endmodule
diff --git a/rtl/bimini_cir.sv b/rtl/bimini_cir.sv
index 7b2a6d9..86b606c 100644
--- a/rtl/bimini_cir.sv
+++ b/rtl/bimini_cir.sv
@@ -71,17 +71,14 @@ module bimini_cir
   // Reset synchronizers
   // --------------------------------------------------------------------------
 
-  logic core_smp_in_n;
-  logic core_host_in_n;
   logic core_reset_n;
   logic core_smp_reset_n;
   logic core_host_reset_n;
   logic smp_reset_n;
+  logic smp_fifo_reset_n;
   logic ts_reset_n;
   logic host_reset_n;
-
-  assign core_smp_in_n  = core_rst_n & smp_rst_n;
-  assign core_host_in_n = core_rst_n & host_rst_n;
+  logic host_fifo_reset_n;
 
   reset_sync u_core_reset (
     .clk       (core_root),
@@ -90,39 +87,63 @@ module bimini_cir
     .rst_n_out (core_reset_n)
   );
 
-  reset_sync u_core_smp_reset (
-    .clk       (core_root),
-    .rst_n_in  (core_smp_in_n),
-    .test_mode (test_mode),
-    .rst_n_out (core_smp_reset_n)
+  // smp_rst_n and host_rst_n assert on a clock edge in every domain, so no
+  // register that they leave alone ever samples a half-cleared one. The FIFO
+  // pointers of each crossing stay on core_rst_n alone, and the FIFOs drop
+  // the words of a port reset through a flush token instead.
+  port_reset_sync u_core_smp_reset (
+    .clk        (core_root),
+    .rst_n_in   (core_rst_n),
+    .port_rst_n (smp_rst_n),
+    .test_mode  (test_mode),
+    .rst_n_out  (core_smp_reset_n)
   );
 
-  reset_sync u_core_host_reset (
-    .clk       (core_root),
-    .rst_n_in  (core_host_in_n),
-    .test_mode (test_mode),
-    .rst_n_out (core_host_reset_n)
+  port_reset_sync u_core_host_reset (
+    .clk        (core_root),
+    .rst_n_in   (core_rst_n),
+    .port_rst_n (host_rst_n),
+    .test_mode  (test_mode),
+    .rst_n_out  (core_host_reset_n)
   );
 
-  reset_sync u_smp_reset (
-    .clk       (smp_root),
-    .rst_n_in  (core_smp_in_n),
-    .test_mode (test_mode),
-    .rst_n_out (smp_reset_n)
+  port_reset_sync u_smp_reset (
+    .clk        (smp_root),
+    .rst_n_in   (core_rst_n),
+    .port_rst_n (smp_rst_n),
+    .test_mode  (test_mode),
+    .rst_n_out  (smp_reset_n)
   );
 
-  reset_sync u_ts_reset (
+  reset_sync u_smp_fifo_reset (
     .clk       (smp_root),
-    .rst_n_in  (smp_rst_n),
+    .rst_n_in  (core_rst_n),
     .test_mode (test_mode),
-    .rst_n_out (ts_reset_n)
+    .rst_n_out (smp_fifo_reset_n)
+  );
+
+  // The timestamp keeps counting through core_rst_n.
+  port_reset_sync u_ts_reset (
+    .clk        (smp_root),
+    .rst_n_in   (1'b1),
+    .port_rst_n (smp_rst_n),
+    .test_mode  (test_mode),
+    .rst_n_out  (ts_reset_n)
   );
 
-  reset_sync u_host_reset (
+  port_reset_sync u_host_reset (
+    .clk        (host_root),
+    .rst_n_in   (core_rst_n),
+    .port_rst_n (host_rst_n),
+    .test_mode  (test_mode),
+    .rst_n_out  (host_reset_n)
+  );
+
+  reset_sync u_host_fifo_reset (
     .clk       (host_root),
-    .rst_n_in  (core_host_in_n),
+    .rst_n_in  (core_rst_n),
     .test_mode (test_mode),
-    .rst_n_out (host_reset_n)
+    .rst_n_out (host_fifo_reset_n)
   );
 
   // The core reset spans the die, so each column releases its share through
@@ -147,8 +168,8 @@ module bimini_cir
     .rst_n_out (core_east_reset_n)
   );
 
-  // The sequencer reads the sample side's reset as a level. Its assertion is
-  // asynchronous, so it passes a synchronizer first.
+  // The sequencer reads the sample side's reset as a level, two cycles after
+  // the sample buffer has begun to drop its words.
   logic smp_running;
 
   bit_sync #(
@@ -278,6 +299,7 @@ module bimini_cir
   sample_fifo u_sample_fifo (
     .smp_clk        (smp_root),
     .smp_rst_n      (smp_reset_n),
+    .smp_fifo_rst_n (smp_fifo_reset_n),
     .ts_rst_n       (ts_reset_n),
     .test_mode      (test_mode),
     .sample_data    (sample_data),
@@ -285,6 +307,7 @@ module bimini_cir
     .sample_frame   (sample_frame),
     .core_clk       (core_root),
     .core_rst_n     (core_smp_reset_n),
+    .core_fifo_rst_n (core_west_reset_n),
     .armed          (armed),
     .frame_words    (frame_words),
     .armed_ack      (armed_ack),
@@ -358,6 +381,8 @@ module bimini_cir
   cmd_decoder u_cmd_decoder (
     .host_clk       (host_root),
     .host_rst_n     (host_reset_n),
+    .host_fifo_rst_n (host_fifo_reset_n),
+    .host_port_rst_n (host_rst_n),
     .cmd_tdata      (cmd_tdata),
     .cmd_tvalid     (cmd_tvalid),
     .cmd_tlast      (cmd_tlast),
@@ -683,6 +708,8 @@ module bimini_cir
     .sts_rd_data   (sts_rd_data),
     .host_clk      (host_root),
     .host_rst_n    (host_reset_n),
+    .host_fifo_rst_n (host_fifo_reset_n),
+    .host_port_rst_n (host_rst_n),
     .res_tdata     (res_tdata),
     .res_tvalid    (res_tvalid),
     .res_tlast     (res_tlast),
diff --git a/rtl/cmd_decoder.sv b/rtl/cmd_decoder.sv
index 037a922..275ae15 100644
--- a/rtl/cmd_decoder.sv
+++ b/rtl/cmd_decoder.sv
@@ -8,6 +8,8 @@ module cmd_decoder
   // host side
   input  logic          host_clk,
   input  logic          host_rst_n,
+  input  logic          host_fifo_rst_n,
+  input  logic          host_port_rst_n,
   input  logic [31:0]   cmd_tdata,
   input  logic          cmd_tvalid,
   input  logic          cmd_tlast,
@@ -83,15 +85,61 @@ module cmd_decoder
   // sends in this cycle.
   assign host_claimed = host_level + in_accept + ready_q;
 
+  // No word is taken while the buffer's flush token waits.
+  logic token_due;
+
   always_ff @(posedge host_clk or negedge host_rst_n) begin
     if (!host_rst_n) begin
       ready_q <= 1'b0;
     end else begin
-      ready_q <= host_claimed < (FIFO_ADDR_W+2)'(FIFO_DEPTH);
+      ready_q <= (host_claimed < (FIFO_ADDR_W+2)'(FIFO_DEPTH)) & ~token_due;
     end
   end
 
-  assign cmd_tready = ready_q;
+  // host_rst_n asserts into ready_q only on a clock edge, so the pin itself
+  // takes cmd_tready low at once.
+  assign cmd_tready = ready_q & host_port_rst_n;
+
+  // --------------------------------------------------------------------------
+  // Packet open at the port
+  // --------------------------------------------------------------------------
+
+  // host_rst_n drops the words of the buffer, the header of a packet that is
+  // still open at the port among them. Its target is kept here, outside that
+  // reset, and reaches the core with the buffer's flush token, which marks it
+  // invalid.
+  logic       port_start;
+  logic       cut_code;
+  logic       cut_template;
+  logic [3:0] cut_signs;
+  logic       token_push;
+  logic [7:0] port_opcode;
+  logic [15:0] port_length;
+
+  assign port_opcode = in_word[31:24];
+  assign port_length = in_word[15:0];
+
+  always_ff @(posedge host_clk or negedge host_fifo_rst_n) begin
+    if (!host_fifo_rst_n) begin
+      port_start   <= 1'b1;
+      cut_code     <= 1'b0;
+      cut_template <= 1'b0;
+      cut_signs    <= '0;
+    end else if (token_push || (in_accept && in_word[32])) begin
+      port_start   <= 1'b1;
+      cut_code     <= 1'b0;
+      cut_template <= 1'b0;
+      cut_signs    <= '0;
+    end else if (in_accept && port_start) begin
+      port_start   <= 1'b0;
+      cut_code     <= (port_opcode == OP_CODE) && (port_length == 16'd8);
+      cut_template <= (port_opcode == OP_TEMPLATE) && (port_length == 16'd4);
+      for (int index = 0; index < 4; index++) begin
+        cut_signs[index] <= (port_opcode == OP_SIGNS) && (port_length == 16'd128) &&
+                            (in_word[17:16] == 2'(index));
+      end
+    end
+  end
 
   // --------------------------------------------------------------------------
   // Command buffer
@@ -104,24 +152,34 @@ module cmd_decoder
   logic [32:0] head_word;
   logic        pop;
   logic        unused_full;
+  logic        cut_seen;
+  logic [32:0] cut_word;
 
   async_fifo #(
     .WIDTH      (33),
     .ADDR_W     (FIFO_ADDR_W),
-    .GATE_STORE (1'b1)
+    .GATE_STORE (1'b1),
+    .FLUSH      (1'b1)
   ) u_fifo (
-    .wr_clk    (host_clk),
-    .wr_rst_n  (host_rst_n),
-    .test_mode (test_mode),
-    .wr_en     (in_accept),
-    .wr_data   (in_word),
-    .wr_full   (unused_full),
-    .wr_level  (host_level),
-    .rd_clk    (core_clk),
-    .rd_rst_n  (cmd_rst_n),
-    .rd_en     (fetch),
-    .rd_valid  (buffer_valid),
-    .rd_data   (buffer_word)
+    .wr_clk        (host_clk),
+    .wr_rst_n      (host_fifo_rst_n),
+    .test_mode     (test_mode),
+    .wr_en         (in_accept),
+    .wr_data       (in_word),
+    .wr_full       (unused_full),
+    .wr_level      (host_level),
+    .wr_flush_n    (host_rst_n),
+    .wr_token_data ({27'd0, cut_signs, cut_template, cut_code}),
+    .wr_token_due  (token_due),
+    .wr_token_push (token_push),
+    .rd_clk        (core_clk),
+    .rd_rst_n      (core_rst_n),
+    .rd_en         (fetch),
+    .rd_valid      (buffer_valid),
+    .rd_data       (buffer_word),
+    .rd_flush_n    (cmd_rst_n),
+    .rd_token      (cut_seen),
+    .rd_token_data (cut_word)
   );
 
   // The buffer head sits beside the host pins and the parser beside the
@@ -557,6 +615,19 @@ module cmd_decoder
       template_valid <= 1'b0;
       signs_valid    <= '0;
     end else begin
+      // a target cut by host_rst_n
+      if (cut_seen && cut_word[0]) begin
+        code_valid <= 1'b0;
+      end
+      if (cut_seen && cut_word[1]) begin
+        template_valid <= 1'b0;
+      end
+      for (int index = 0; index < 4; index++) begin
+        if (cut_seen && cut_word[2+index]) begin
+          signs_valid[index] <= 1'b0;
+        end
+      end
+
       // invalidate a target at its header
       if (target_header && (head_opcode == OP_CODE)) begin
         code_valid <= 1'b0;
diff --git a/rtl/reset_sync.sv b/rtl/reset_sync.sv
index 64d5fd1..d18fa4b 100644
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// reset_sync.sv : asynchronous assert, synchronous release
+// reset_sync.sv : reset synchronizers
 // ============================================================================
 
 module reset_sync (
@@ -23,3 +23,31 @@ module reset_sync (
   assign rst_n_out = stage[1] | test_mode;
 
 endmodule
+
+// A port's own reset (smp_rst_n, host_rst_n) is sampled like any other
+// asynchronous input, so it asserts on a clock edge. Registers that it leaves
+// alone can then read the registers that it clears. Only rst_n_in, the
+// block's core reset, clears the stages asynchronously, since it clears every
+// register of the domain.
+module port_reset_sync (
+  input  logic clk,
+  input  logic rst_n_in,
+  input  logic port_rst_n,
+  input  logic test_mode,
+  output logic rst_n_out
+);
+
+  logic [1:0] stage;
+
+  always_ff @(posedge clk or negedge rst_n_in) begin
+    if (!rst_n_in) begin
+      stage <= 2'b00;
+    end else begin
+      stage <= {stage[0], port_rst_n};
+    end
+  end
+
+  // Scan shift holds every reset inactive.
+  assign rst_n_out = stage[1] | test_mode;
+
+endmodule
diff --git a/rtl/result_path.sv b/rtl/result_path.sv
index 5be7b20..b15cf1a 100644
--- a/rtl/result_path.sv
+++ b/rtl/result_path.sv
@@ -34,6 +34,8 @@ module result_path
   // host side
   input  logic          host_clk,
   input  logic          host_rst_n,
+  input  logic          host_fifo_rst_n,
+  input  logic          host_port_rst_n,
   output logic [63:0]   res_tdata,
   output logic          res_tvalid,
   output logic          res_tlast,
@@ -264,7 +266,9 @@ module result_path
       mem_we    <= sts_wr_en | grant_write;
       tag1_sts  <= sts_read;
       tag1_ring <= grant_read;
-      tag1_last <= ring_last[ring_rd_index];
+      if (grant_read) begin
+        tag1_last <= ring_last[ring_rd_index];
+      end
     end
   end
 
@@ -344,26 +348,40 @@ module result_path
   logic [64:0] head_word;
   logic        out_load;
   logic        unused_full;
-
-  // The output register is the head register of this crossing.
+  logic        unused_token_due;
+  logic        unused_token_push;
+  logic        unused_token;
+  logic [64:0] unused_token_data;
+
+  // The output register is the head register of this crossing. A host reset
+  // flushes both sides, and the beats of reads still in flight then fall
+  // ahead of the token or are refused while it waits.
   async_fifo #(
     .WIDTH         (65),
     .ADDR_W        (FIFO_ADDR_W),
     .GATE_STORE    (1'b1),
-    .REGISTER_HEAD (1'b0)
+    .REGISTER_HEAD (1'b0),
+    .FLUSH         (1'b1)
   ) u_fifo (
-    .wr_clk    (core_clk),
-    .wr_rst_n  (res_rst_n),
-    .test_mode (test_mode),
-    .wr_en     (tag3_ring),
-    .wr_data   ({tag3_last, capture}),
-    .wr_full   (unused_full),
-    .wr_level  (fifo_level),
-    .rd_clk    (host_clk),
-    .rd_rst_n  (host_rst_n),
-    .rd_en     (out_load),
-    .rd_valid  (head_valid),
-    .rd_data   (head_word)
+    .wr_clk        (core_clk),
+    .wr_rst_n      (core_rst_n),
+    .test_mode     (test_mode),
+    .wr_en         (tag3_ring),
+    .wr_data       ({tag3_last, capture}),
+    .wr_full       (unused_full),
+    .wr_level      (fifo_level),
+    .wr_flush_n    (res_rst_n),
+    .wr_token_data ('0),
+    .wr_token_due  (unused_token_due),
+    .wr_token_push (unused_token_push),
+    .rd_clk        (host_clk),
+    .rd_rst_n      (host_fifo_rst_n),
+    .rd_en         (out_load),
+    .rd_valid      (head_valid),
+    .rd_data       (head_word),
+    .rd_flush_n    (host_rst_n),
+    .rd_token      (unused_token),
+    .rd_token_data (unused_token_data)
   );
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
@@ -381,15 +399,20 @@ module result_path
 
   // res_tready reaches the load enable and the buffer pop through one gate,
   // as AXI4-Stream does not allow a registered ready on a master.
-  assign out_load = ~res_tvalid | res_tready;
+  // host_rst_n asserts into out_valid only on a clock edge, so the pin itself
+  // takes res_tvalid low at once.
+  logic out_valid;
+
+  assign out_load   = ~out_valid | res_tready;
+  assign res_tvalid = out_valid & host_port_rst_n;
 
   always_ff @(posedge host_clk or negedge host_rst_n) begin
     if (!host_rst_n) begin
-      res_tvalid <= 1'b0;
-      res_tdata  <= '0;
-      res_tlast  <= 1'b0;
+      out_valid <= 1'b0;
+      res_tdata <= '0;
+      res_tlast <= 1'b0;
     end else if (out_load) begin
-      res_tvalid <= head_valid;
+      out_valid <= head_valid;
       if (head_valid) begin
         res_tdata <= head_word[63:0];
         res_tlast <= head_word[64];
diff --git a/rtl/sample_fifo.sv b/rtl/sample_fifo.sv
index 31d354e..550f708 100644
--- a/rtl/sample_fifo.sv
+++ b/rtl/sample_fifo.sv
@@ -6,6 +6,7 @@ module sample_fifo (
   // sample side
   input  logic          smp_clk,
   input  logic          smp_rst_n,
+  input  logic          smp_fifo_rst_n,
   input  logic          ts_rst_n,
   input  logic          test_mode,
   input  logic [127:0]  sample_data,
@@ -15,6 +16,7 @@ module sample_fifo (
   // core side
   input  logic          core_clk,
   input  logic          core_rst_n,
+  input  logic          core_fifo_rst_n,
   input  logic          armed,
   input  logic [19:0]   frame_words,
   output logic          armed_ack,
@@ -177,18 +179,27 @@ module sample_fifo (
     end
   end
 
-  // Refused markers and the accepted marker's figures
+  // Refused markers
   always_ff @(posedge smp_clk or negedge smp_rst_n) begin
     if (!smp_rst_n) begin
-      refused_count  <= '0;
+      refused_count <= '0;
+    end else if (accept) begin
+      refused_count <= '0;
+    end else if (marker && (refused_count != 8'hFF)) begin
+      refused_count <= refused_count + 1'b1;
+    end
+  end
+
+  // The accepted marker's figures change only at the next accepted marker,
+  // since the sequencer reads them in core_clk once the marker word is at
+  // the head. smp_rst_n therefore leaves them alone.
+  always_ff @(posedge smp_clk or negedge smp_fifo_rst_n) begin
+    if (!smp_fifo_rst_n) begin
       marker_refused <= '0;
       marker_ts      <= '0;
     end else if (accept) begin
-      refused_count  <= '0;
       marker_refused <= refused_count;
       marker_ts      <= ts_count;
-    end else if (marker && (refused_count != 8'hFF)) begin
-      refused_count <= refused_count + 1'b1;
     end
   end
 
@@ -198,6 +209,10 @@ module sample_fifo (
 
   logic [4:0]   unused_level;
   logic         unused_full;
+  logic         unused_token_due;
+  logic         unused_token_push;
+  logic         unused_token;
+  logic [128:0] unused_token_data;
   logic [127:0] write_data;
 
   // The entry flops' D pins see the write data even while their clocks are
@@ -205,23 +220,34 @@ module sample_fifo (
   // every entry would toggle internally with the port register in READY.
   assign write_data = write_word ? port_data : '0;
 
+  // smp_rst_n flushes both sides. A word that the sample side offers while
+  // the token still waits for room is refused, which only a buffer that was
+  // full at the reset can cause.
   async_fifo #(
     .WIDTH      (129),
     .ADDR_W     (4),
-    .GATE_STORE (1'b1)
+    .GATE_STORE (1'b1),
+    .FLUSH      (1'b1)
   ) u_fifo (
-    .wr_clk    (smp_clk),
-    .wr_rst_n  (smp_rst_n),
-    .test_mode (test_mode),
-    .wr_en     (write_word),
-    .wr_data   ({accept, write_data}),
-    .wr_full   (unused_full),
-    .wr_level  (unused_level),
-    .rd_clk    (core_clk),
-    .rd_rst_n  (core_rst_n),
-    .rd_en     (rd_en),
-    .rd_valid  (rd_valid),
-    .rd_data   ({rd_marker, rd_data})
+    .wr_clk        (smp_clk),
+    .wr_rst_n      (smp_fifo_rst_n),
+    .test_mode     (test_mode),
+    .wr_en         (write_word),
+    .wr_data       ({accept, write_data}),
+    .wr_full       (unused_full),
+    .wr_level      (unused_level),
+    .wr_flush_n    (smp_rst_n),
+    .wr_token_data ('0),
+    .wr_token_due  (unused_token_due),
+    .wr_token_push (unused_token_push),
+    .rd_clk        (core_clk),
+    .rd_rst_n      (core_fifo_rst_n),
+    .rd_en         (rd_en),
+    .rd_valid      (rd_valid),
+    .rd_data       ({rd_marker, rd_data}),
+    .rd_flush_n    (core_rst_n),
+    .rd_token      (unused_token),
+    .rd_token_data (unused_token_data)
   );
 
   // One stage more than the pointer synchronizer and the head register, so
