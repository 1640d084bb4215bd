diff -ruN a/rtl/carrier_window.sv b/rtl/carrier_window.sv
--- a/rtl/carrier_window.sv
+++ b/rtl/carrier_window.sv
@@ -22,6 +22,8 @@
   // Configuration
   input  logic [5:0]                   layer_mod,
   input  logic [25:0]                  layer_map,
+  input  logic [9:0]                   erasure_threshold,
+  output logic [9:0]                   working_threshold,
 
   // Output credits
   output logic                         credit_release,
@@ -131,6 +133,17 @@
     end
   end
 
+  // The erasure threshold's working copy loads at the same symbol start,
+  // on the free-running clock with the gate's enable, since the leaves
+  // below the configuration gate have no room for more registers.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      working_threshold <= '0;
+    end else if (symbol_start) begin
+      working_threshold <= erasure_threshold;
+    end
+  end
+
   // ----------------------------------------------------------------
   // Request tags, aligned with the read data four cycles later
   // ----------------------------------------------------------------
diff -ruN a/rtl/ici_canceller.sv b/rtl/ici_canceller.sv
--- a/rtl/ici_canceller.sv
+++ b/rtl/ici_canceller.sv
@@ -76,6 +76,7 @@
   // Registers
   logic                      input_enable;
   logic                      count_restart;
+  logic [9:0]                erasure_threshold;
   logic [5:0]                layer_mod;
   logic [25:0]               layer_map;
   logic [2*Q*20-1:0]         kernel_taps;
@@ -121,6 +122,7 @@
   logic [1:0]                issue_layer;
   logic                      issue_first;
   logic                      issue_last;
+  logic [9:0]                working_threshold;
 
   // Decision loop
   logic [7:0]                feedback_level;
@@ -272,6 +274,7 @@
     .buffer_filling    (buffer_filling),
     .input_enable      (input_enable),
     .count_restart     (count_restart),
+    .erasure_threshold (erasure_threshold),
     .layer_mod         (layer_mod),
     .layer_map         (layer_map),
     .kernel_taps       (kernel_taps)
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -26,6 +26,7 @@
 
   output logic              input_enable,
   output logic              count_restart,
+  output logic [9:0]        erasure_threshold,
   output logic [5:0]        layer_mod,
   output logic [25:0]       layer_map,
   output logic [2*Q*20-1:0] kernel_taps
@@ -115,13 +116,15 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      input_enable  <= 1'b0;
-      count_restart <= 1'b0;
-      irq_enable    <= 2'b00;
+      input_enable      <= 1'b0;
+      count_restart     <= 1'b0;
+      erasure_threshold <= 10'd0;
+      irq_enable        <= 2'b00;
     end else begin
       count_restart <= write_ctrl & access_write_data[1];
       if (write_ctrl) begin
-        input_enable <= access_write_data[0];
+        input_enable      <= access_write_data[0];
+        erasure_threshold <= access_write_data[25:16];
       end
       if (write_irq_enable) begin
         irq_enable <= access_write_data[1:0];
@@ -227,7 +230,7 @@
     read_value = 32'd0;
     case (access_address)
       OFFSET_ID:         read_value = IDENTIFIER;
-      OFFSET_CTRL:       read_value = {31'd0, input_enable};
+      OFFSET_CTRL:       read_value = {6'd0, erasure_threshold, 15'd0, input_enable};
       OFFSET_STATUS:     read_value = status;
       OFFSET_IRQ_STATUS: read_value = {30'd0, irq_status};
       OFFSET_IRQ_ENABLE: read_value = {30'd0, irq_enable};
diff -ruN a/rtl/slicer.sv b/rtl/slicer.sv
--- a/rtl/slicer.sv
+++ b/rtl/slicer.sv
@@ -25,6 +25,9 @@
   input  logic                     coupling_first,
   input  logic                     coupling_last,
 
+  // Erasure threshold of the symbol in the window
+  input  logic [9:0]               working_threshold,
+
   // Combined symbol ahead of the newest decision
   input  logic                     combined_valid,
   input  logic [1:0][U_WIDTH-1:0]  combined_w,
@@ -131,12 +134,15 @@
   logic [1:0]              ahead_type;
   logic [1:0]              ahead_modulation;
   logic                    ahead_zero;
+  logic                    ahead_erased;
   logic                    ahead_output;
   logic [GS_WIDTH-1:0]     ahead_gs;
   logic [9:0]              ahead_csw;
   logic [1:0]              ahead_layer;
   logic                    ahead_first;
   logic                    ahead_last;
+  logic [9:0]              feedback_threshold;
+  logic                    below_threshold;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -153,6 +159,24 @@
     .gated_clk (ahead_clk)
   );
 
+  // Erasure threshold of the symbol. The next symbol can take a new
+  // working copy while the last pass-3 carriers of this one are still ahead
+  // of this stage, so the slicer keeps its own copy, loaded by the pass-1
+  // carriers. Carrier 0 still compares against the previous copy, which is
+  // harmless because its pass-1 decision is fed back as zero and is never
+  // read back as a higher neighbour. The new registers of this stage run on
+  // the free-running clock with the stage gate's enable, since the leaves
+  // below that gate have no room for more registers.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      feedback_threshold <= '0;
+    end else if (ahead_load && coupling_pass == 2'd1) begin
+      feedback_threshold <= working_threshold;
+    end
+  end
+
+  assign below_threshold = coupling_csw < feedback_threshold;
+
   always_ff @(posedge ahead_clk) begin
     multiples_re     <= odd_multiples(coupling_c1s[0]);
     multiples_im     <= odd_multiples(coupling_c1s[1]);
@@ -162,7 +186,7 @@
     ahead_index      <= coupling_index;
     ahead_type       <= coupling_type;
     ahead_modulation <= coupling_modulation;
-    ahead_zero       <= (coupling_pass == 2'd1) & ((coupling_type == TYPE_DATA) | (coupling_type == TYPE_CONTROL));
+    ahead_zero       <= ((coupling_pass == 2'd1) & ((coupling_type == TYPE_DATA) | (coupling_type == TYPE_CONTROL))) | ((coupling_type == TYPE_DATA) & below_threshold);
     ahead_output     <= (coupling_pass == 2'd3) & (coupling_type == TYPE_DATA);
     ahead_gs         <= coupling_gs;
     ahead_csw        <= coupling_csw;
@@ -171,6 +195,12 @@
     ahead_last       <= coupling_last;
   end
 
+  always_ff @(posedge clk) begin
+    if (ahead_load) begin
+      ahead_erased <= (coupling_type == TYPE_DATA) & below_threshold;
+    end
+  end
+
   // ----------------------------------------------------------------
   // Decision loop, cycle A: u = W - C1s x(k-1)
   // ----------------------------------------------------------------
@@ -275,6 +305,7 @@
   logic [7:0]  decision_re;
   logic [7:0]  decision_im;
   logic        decision_zero;
+  logic        decision_erased;
   logic [11:0] decision_index;
   logic [1:0]  decision_type;
 
@@ -365,17 +396,19 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      decision_re    <= '0;
-      decision_im    <= '0;
-      decision_zero  <= 1'b0;
-      decision_index <= '0;
-      decision_type  <= '0;
+      decision_re     <= '0;
+      decision_im     <= '0;
+      decision_zero   <= 1'b0;
+      decision_erased <= 1'b0;
+      decision_index  <= '0;
+      decision_type   <= '0;
     end else if (slice_load) begin
-      decision_re    <= next_re;
-      decision_im    <= next_im;
-      decision_zero  <= ahead_zero;
-      decision_index <= ahead_index;
-      decision_type  <= ahead_type;
+      decision_re     <= next_re;
+      decision_im     <= next_im;
+      decision_zero   <= ahead_zero;
+      decision_erased <= ahead_erased;
+      decision_index  <= ahead_index;
+      decision_type   <= ahead_type;
     end
   end
 
@@ -433,9 +466,11 @@
   logic [8:0]  read_address;
   logic [63:0] byte_mask;
 
+  // An erased data carrier stores the zero decision in every pass, pass 1
+  // included, because the next pass reads it back for its higher neighbours.
   always_comb begin
     case (decision_type)
-      TYPE_DATA:    stored_byte = {stored_level(decision_im[7], decision_im[5:0]), stored_level(decision_re[7], decision_re[5:0])};
+      TYPE_DATA:    stored_byte = decision_erased ? 8'h00 : {stored_level(decision_im[7], decision_im[5:0]), stored_level(decision_re[7], decision_re[5:0])};
       TYPE_CONTROL: stored_byte = {4'h0, decision_re[7] ? 4'hF : 4'h1};
       default:      stored_byte = 8'h00;
     endcase
