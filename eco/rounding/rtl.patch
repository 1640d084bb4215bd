diff -ruN a/rtl/output_formatter.sv b/rtl/output_formatter.sv
--- a/rtl/output_formatter.sv
+++ b/rtl/output_formatter.sv
@@ -63,6 +63,8 @@
   logic [U_WIDTH-1:0]        magnitude;
   divide_state_t             first_state;
   divide_state_t             state [STAGES];
+  logic                      guard_next;
+  logic                      sticky_next;
   // The remainder and divisor of the last stage fall away in synthesis
   /* verilator lint_off UNUSEDSIGNAL */
   divide_state_t             last_state;
@@ -156,8 +158,26 @@
         assign high_step = {high_bit, high_bit ? high_difference : high_trial[GS_WIDTH-1:0]};
         assign low_step  = divide_step(high_step[GS_WIDTH-1:0], (LOW >= 7) ? previous.low_bits[(LOW >= 7) ? LOW-7 : 0] : 1'b0, previous.divisor);
       end else begin : g_one
+        logic [GS_WIDTH:0] half_trial;
+
         assign high_step = divide_step(previous.remainder, 1'b0, previous.divisor);
         assign low_step  = high_step;
+
+        // Guard and sticky bits of the fraction R / Gs that the last
+        // quotient bit leaves. The sticky bit is taken as 2R != Gs, which
+        // equals the usual one whenever the guard bit is set, and only
+        // then is it used.
+        assign half_trial = {high_step[GS_WIDTH-1:0], 1'b0};
+
+        prefix_compare #(
+          .WIDTH (GS_WIDTH + 1)
+        ) u_guard (
+          .a        (half_trial),
+          .b        ({1'b0, previous.divisor}),
+          .at_least (guard_next)
+        );
+
+        assign sticky_next = half_trial != {1'b0, previous.divisor};
       end
 
       always_comb begin
@@ -183,17 +203,40 @@
 
   assign last_state = state[STAGES-1];
 
+  localparam logic [11:0] SYMBOL_MAX = 12'h7FF;
+  localparam logic [11:0] SYMBOL_MIN = 12'h800;
+
+  logic        round_guard;
+  logic        round_sticky;
+  logic        round_up;
+  logic        at_max;
   logic [11:0] symbol_part;
   logic [11:0] symbol_re;
   logic        fifo_write;
 
+  always_ff @(posedge stage_clk[STAGES-1]) begin
+    round_guard  <= guard_next;
+    round_sticky <= sticky_next;
+  end
+
+  // Round half to even
+  assign round_up = round_guard & (round_sticky | last_state.quotient[0]);
+  assign at_max   = &last_state.quotient;
+
+  // -(q + 1) is ~q, so a negative value rounded up takes no second carry
+  // chain. A positive 2,047.5 and above rounds to 2,048 and is held at
+  // +2,047, while the negative side reaches -2,048.
   always_comb begin
     if (last_state.zero) begin
       symbol_part = 12'd0;
     end else if (last_state.clamp) begin
-      symbol_part = last_state.negative ? -12'sd2047 : 12'sd2047;
+      symbol_part = last_state.negative ? SYMBOL_MIN : SYMBOL_MAX;
+    end else if (last_state.negative) begin
+      symbol_part = round_up ? ~{1'b0, last_state.quotient} : -{1'b0, last_state.quotient};
+    end else if (round_up && !at_max) begin
+      symbol_part = {1'b0, last_state.quotient} + 12'd1;
     end else begin
-      symbol_part = last_state.negative ? -{1'b0, last_state.quotient} : {1'b0, last_state.quotient};
+      symbol_part = {1'b0, last_state.quotient};
     end
   end
 
