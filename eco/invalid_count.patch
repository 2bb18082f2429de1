diff --git a/rtl/depth_engine.sv b/rtl/depth_engine.sv
index afd2aaa..a93019d 100644
--- a/rtl/depth_engine.sv
+++ b/rtl/depth_engine.sv
@@ -71,6 +71,7 @@ module depth_engine #(
   logic               derived_pending;
   logic               input_error;
   logic               pixels_in_flight;
+  logic               invalid_taken;
   logic               slot_free;
   logic [11:0]        ratio_s;
   logic [11:0]        ratio_l;
@@ -477,7 +478,8 @@ module depth_engine #(
     .m_axis_tdata(m_axis_tdata),
     .m_axis_tlast(m_axis_tlast),
     .m_axis_tvalid(m_axis_tvalid),
-    .m_axis_tready(m_axis_tready)
+    .m_axis_tready(m_axis_tready),
+    .invalid_taken(invalid_taken)
   );
 
   // register access
@@ -522,6 +524,7 @@ module depth_engine #(
     .access_error(access_error),
     .input_error(input_error),
     .pixels_in_flight(pixels_in_flight),
+    .invalid_taken(invalid_taken),
     .run(run),
     .busy(busy),
     .derived_pending(derived_pending),
diff --git a/rtl/phase_output.sv b/rtl/phase_output.sv
index ed7c89b..3eae844 100644
--- a/rtl/phase_output.sv
+++ b/rtl/phase_output.sv
@@ -14,7 +14,9 @@ module phase_output (
   output logic [31:0] m_axis_tdata,
   output logic        m_axis_tlast,
   output logic        m_axis_tvalid,
-  input  logic        m_axis_tready
+  input  logic        m_axis_tready,
+
+  output logic        invalid_taken
 );
 
   // eight words in all: the output register and seven queued behind it
@@ -40,6 +42,7 @@ module phase_output (
   // slot reservation: a slot is taken at pixel start and given back when its word leaves
 
   assign pop = m_axis_tvalid & m_axis_tready;
+  assign invalid_taken = pop & m_axis_tdata[30];
   assign slot_free = (reserved_count != 4'd8);
   assign pixels_in_flight = (reserved_count != stored_count);
 
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 93123cf..847f74d 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -15,6 +15,7 @@ module register_file (
 
   input  logic               input_error,
   input  logic               pixels_in_flight,
+  input  logic               invalid_taken,
   output logic               run,
   output logic               busy,
   output logic               derived_pending,
@@ -106,6 +107,14 @@ module register_file (
   logic        ack_wait;
   logic        derived_finish;
 
+  // invalid word count
+  (* keep *) logic count_selected;
+  (* keep *) logic count_read;
+  logic        count_load;
+  logic        count_clk;
+  logic [15:0] invalid_count;
+  logic [15:0] count_reply;
+
   // responses
   logic        done_plain;
   logic        table_read_setup;
@@ -444,6 +453,35 @@ module register_file (
     end
   end
 
+  // invalid word count
+  // The count is decoded apart from the release 1.0 registers and joins the reply as an OR, so that the
+  // routed release 1.0 logic takes it as an added term. Both nets keep their names for that change.
+
+  assign count_selected = (access_addr == 10'd8);
+  assign count_read = access_start & count_selected & ~access_write;
+  assign count_load = invalid_taken | count_read;
+
+  clock_gate u_count_gate (
+    .clk(clk),
+    .rst_n(rst_n),
+    .enable(count_load),
+    .test_enable(scan_en),
+    .gated_clk(count_clk)
+  );
+
+  // a read restarts the count with the word taken on the same edge
+  always_ff @(posedge count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      invalid_count <= 16'd0;
+    end else if (count_read) begin
+      invalid_count <= {15'd0, invalid_taken};
+    end else if (invalid_count != 16'hffff) begin
+      invalid_count <= invalid_count + 16'd1;
+    end
+  end
+
+  assign count_reply = count_read ? invalid_count : 16'd0;
+
   // table window
 
   clock_gate u_table_gate (
@@ -504,8 +542,8 @@ module register_file (
       access_rdata <= table_select ? table_rdata_l : table_rdata_s;
       access_error <= 1'b0;
     end else begin
-      access_rdata <= (access_write | refused) ? 32'd0 : read_value;
-      access_error <= refused;
+      access_rdata <= ((access_write | refused) ? 32'd0 : read_value) | {16'd0, count_reply};
+      access_error <= refused & ~count_selected;
     end
   end
 
