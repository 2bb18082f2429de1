diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -69,7 +69,7 @@
       "+test=threshold +seed=1 +then=count_limit",
       "+test=steps +seed=1 +then=count_resets",
       "+test=resync +seed=1 +then=count_resets",
-      "+test=alignment +seed=1",
+      "+test=alignment +seed=1 +then=tables",
       "+test=core_reset +seed=3",
       "+test=apb_reset +seed=4",
       "+test=reset_min +seed=5 +verilator+rand+reset+2",
diff -ruN a/rtl/depth_engine.sv b/rtl/depth_engine.sv
--- a/rtl/depth_engine.sv
+++ b/rtl/depth_engine.sv
@@ -92,7 +92,7 @@
   logic [7:0]         table_addr;
   logic [31:0]        table_wdata;
   logic               table_write;
-  logic               table_read;
+  logic               table_read_setup;
   logic [31:0]        table_rdata_s;
   logic [31:0]        table_rdata_l;
 
@@ -253,7 +253,7 @@
     .table_addr(table_addr),
     .table_wdata(table_wdata),
     .table_write(table_write),
-    .table_read(table_read),
+    .table_read_setup(table_read_setup),
     .table_rdata(table_rdata_s),
     .scaled(scaled_s)
   );
@@ -272,7 +272,7 @@
     .table_addr(table_addr),
     .table_wdata(table_wdata),
     .table_write(table_write),
-    .table_read(table_read),
+    .table_read_setup(table_read_setup),
     .table_rdata(table_rdata_l),
     .scaled(scaled_l)
   );
@@ -547,7 +547,7 @@
     .table_addr(table_addr),
     .table_wdata(table_wdata),
     .table_write(table_write),
-    .table_read(table_read),
+    .table_read_setup(table_read_setup),
     .table_rdata_s(table_rdata_s),
     .table_rdata_l(table_rdata_l)
   );
diff -ruN a/rtl/linearizer.sv b/rtl/linearizer.sv
--- a/rtl/linearizer.sv
+++ b/rtl/linearizer.sv
@@ -12,7 +12,7 @@
   input  logic [7:0]  table_addr,
   input  logic [31:0] table_wdata,
   input  logic        table_write,
-  input  logic        table_read,
+  input  logic        table_read_setup,
   output logic [31:0] table_rdata,
   output logic [19:0] scaled
 );
@@ -47,15 +47,15 @@
   // table port: pixel reads while busy, the register window otherwise
   assign table_selected = table_select == TABLE_ID;
 
-  // while idle the table word at table_addr is read on every cycle, so that
-  // table_rdata holds it the cycle after table_read when table_addr is held
+  // while idle the table is enabled only for a register write of it, or for a register read of it in the
+  // cycle after table_addr loads (table_read_setup)
   always_comb begin
     if (busy) begin
       memory_enable = sample_valid;
       memory_write = 1'b0;
       memory_addr = sample_code[11:4];
     end else begin
-      memory_enable = 1'b1;
+      memory_enable = table_selected & (table_write | table_read_setup);
       memory_write = table_write & table_selected;
       memory_addr = table_addr;
     end
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -40,7 +40,7 @@
   output logic [7:0]         table_addr,
   output logic [31:0]        table_wdata,
   output logic               table_write,
-  output logic               table_read,
+  output logic               table_read_setup,
   input  logic [31:0]        table_rdata_s,
   input  logic [31:0]        table_rdata_l
 );
@@ -117,7 +117,7 @@
 
   // responses
   logic        done_plain;
-  logic        table_read_setup;
+  logic        table_read;
   logic        table_capture;
   logic        response_load;
   logic        response_clk;
diff -ruN a/tb/depth_engine_tb.sv b/tb/depth_engine_tb.sv
--- a/tb/depth_engine_tb.sv
+++ b/tb/depth_engine_tb.sv
@@ -2066,6 +2066,250 @@
     final_loop_status(0);
   endtask
 
+  // table window at the ports
+  int table_latency_low = 1000;
+  int table_latency_high = 0;
+  int plain_latency_low = 1000;
+  int plain_latency_high = 0;
+
+  function automatic logic [11:0] table_address(input int select, input int index);
+    return 12'(12'h800 + 12'h400 * select + 4 * index);
+  endfunction
+
+  function automatic string table_name(input int select, input int index);
+    return $sformatf("%s[%0d] (0x%03h)", select ? "TABLE_L" : "TABLE_S", index, table_address(select, index));
+  endfunction
+
+  function automatic void note_latency(input bit table_read);
+    int latency = apb_seen_edge - last_access_edge;
+    if (table_read) begin
+      table_latency_low = latency < table_latency_low ? latency : table_latency_low;
+      table_latency_high = latency > table_latency_high ? latency : table_latency_high;
+    end else begin
+      plain_latency_low = latency < plain_latency_low ? latency : plain_latency_low;
+      plain_latency_high = latency > plain_latency_high ? latency : plain_latency_high;
+    end
+  endfunction
+
+  task automatic table_write(input int select, input int index, input logic [31:0] data, input string where,
+                             input bit immediate = 0);
+    apb_transfer(table_address(select, index), 1, data, immediate);
+    if (last_result == result_ok)
+      model_write(table_address(select, index), data);
+    else
+      fail($sformatf("%s: write of 0x%08h to %s ended with %s", where, data, table_name(select, index),
+                     last_result == result_refused ? "apb_pslverr" : "no apb_pready"));
+  endtask
+
+  task automatic table_check(input int select, input int index, input string where, input bit immediate = 0);
+    bit known;
+    logic [31:0] expected = model_read(table_address(select, index), known);
+    if (!known)
+      abort_run($sformatf("%s: the bench reads %s, which it has not written", where, table_name(select, index)));
+    apb_transfer(table_address(select, index), 0, 0, immediate);
+    if (last_result != result_ok) begin
+      fail($sformatf("%s: read of %s ended with %s", where, table_name(select, index),
+                     last_result == result_refused ? "apb_pslverr" : "no apb_pready"));
+      return;
+    end
+    note_latency(1);
+    assert (last_data == expected)
+    else fail($sformatf("%s: read of %s gave 0x%08h, not the 0x%08h written", where, table_name(select, index),
+                        last_data, expected));
+  endtask
+
+  // the second read's setup phase is the pclk edge after the first read's apb_pready
+  task automatic table_pair(input int first_select, input int first_index, input int second_select,
+                            input int second_index, input string where);
+    int first_done;
+    table_check(first_select, first_index, {where, ", first of two reads"});
+    first_done = apb_seen_edge;
+    table_check(second_select, second_index, {where, ", second read, back to back"});
+    if (last_access_edge != first_done + 2)
+      fail($sformatf("%s: the bench began the second read's access phase at pclk edge %0d, not at edge %0d %s",
+                     where, last_access_edge, first_done + 2, "right after the first read ended"));
+  endtask
+
+  // back-to-back reads within one table and across both, from TABLE_S[255] to TABLE_L[0] in round 0
+  task automatic table_reads();
+    for (int round = 0; round < 8; round++) begin
+      int index = round == 0 ? 254 : round == 1 ? 0 : pick(0, 254);
+      int other = round == 0 ? 0 : (index + 2 + pick(0, 253)) % 256;
+      string where = $sformatf("back-to-back table reads, round %0d", round);
+      table_write(0, index, {24'(next_main()), 8'h1a}, where);
+      table_write(0, index + 1, {24'(next_main()), 8'h2b}, where);
+      table_write(1, index, {24'(next_main()), 8'h3c}, where);
+      table_write(1, index + 1, {24'(next_main()), 8'h4d}, where);
+      table_write(1, other, {24'(next_main()), 8'h5e}, where);
+      table_pair(0, index, 0, index + 1, where);
+      table_pair(0, index + 1, 0, index, where);
+      table_pair(1, index, 1, index + 1, where);
+      table_pair(0, index, 1, index, where);
+      table_pair(0, index + 1, 1, other, where);
+      table_pair(1, index + 1, 0, index, where);
+      table_pair(0, index, 0, index, where);
+
+      // a write, then reads of that word and its neighbour at once
+      table_write(0, index, {24'(next_main()), 8'h6f}, where);
+      table_check(0, index, {where, ", read right after a write"});
+      table_check(0, index + 1, {where, ", neighbour right after"});
+      apb_expect(addr_ctrl, 32'h00000000, "CTRL between table reads");
+      note_latency(0);
+    end
+
+    // refused while the run bit is set, then served at once when idle
+    table_write(0, 3, 32'h0a0b0c0d, "before the run bit is set");
+    table_write(0, 4, 32'h01020304, "before the run bit is set");
+    table_write(1, 4, 32'h10203040, "before the run bit is set");
+    start_run();
+    apb_transfer(table_address(0, 3), 0, 0);
+    assert (last_result == result_refused)
+    else fail($sformatf("read of %s with the run bit set: expected apb_pslverr, seen none", table_name(0, 3)));
+    stop_run();
+    wait_idle("the run bit cleared before table reads");
+    table_pair(0, 3, 0, 4, "back-to-back table reads once idle");
+    table_pair(0, 4, 1, 4, "back-to-back table reads once idle");
+    $display("tables: reads of a table word took %0d to %0d pclk edges from the access phase to apb_pready, %s",
+             table_latency_low, table_latency_high,
+             $sformatf("reads of CTRL %0d to %0d", plain_latency_low, plain_latency_high));
+  endtask
+
+  // rst_n alone over every clk cycle of a table read. The tables are undefined after a core reset, so a word is
+  // written again before it is judged.
+  task automatic table_core_reset_sweep();
+    int points = int'(240.0 / clk_period);
+    int answered_before = 0;
+    int refused = 0;
+    int served_after = 0;
+    for (int point = 0; point < points; point++) begin
+      real offset = (point + (next_main() % 1000) / 1000.0) * clk_period;
+      int select = point % 2;
+      int index = pick(0, 255);
+      int other = (index + 1 + pick(0, 254)) % 256;
+      logic [31:0] value = next_main();
+      string where = $sformatf("table read cut by rst_n, point %0d", point);
+      bit answered;
+      table_write(select, index, value, where);
+      fork
+        begin
+          apb_transfer(table_address(select, index), 0, 0);
+          answered = last_class == class_normal || (last_class == class_late && rst_n_fall_edge >= apb_seen_edge);
+          if (last_result == result_ok && (answered || last_class == class_late)) begin
+            answered_before++;
+            assert (last_data == value)
+            else fail($sformatf("%s: read of %s answered before the core reset gave 0x%08h, not 0x%08h", where,
+                                table_name(select, index), last_data, value));
+          end else if (last_result == result_refused && answered) begin
+            fail($sformatf("%s: read of %s ended with apb_pslverr before rst_n fell", where,
+                           table_name(select, index)));
+          end else if (last_result == result_refused) begin
+            refused++;
+          end else if (last_class == class_early) begin
+            served_after++;
+          end
+        end
+        begin
+          #(offset);
+          reset_pulse(1, 0, reset_minimum);
+          if (!apb_busy) begin
+            table_write(1 - select, other, ~value, {where, ", write in the first cycle after the reset"}, 1);
+            table_check(1 - select, other, {where, ", read after that write"});
+          end
+        end
+      join
+      table_write(select, index, value ^ 32'h00ff00ff, {where, ", after the reset"});
+      table_check(select, index, {where, ", after the reset"});
+    end
+    $display("tables: rst_n during %0d table reads, %0d answered before it, %0d with apb_pslverr, %0d %s", points,
+             answered_before, refused, served_after, "served after it");
+  endtask
+
+  // presetn alone over every clk cycle of a table read. The core finishes the read and drops its acknowledge, and
+  // the tables stand.
+  task automatic table_apb_reset_sweep();
+    int points = int'(240.0 / clk_period);
+    int answered_before = 0;
+    int cut = 0;
+    for (int point = 0; point < points; point++) begin
+      real offset = (point + (next_main() % 1000) / 1000.0) * clk_period;
+      int select = point % 2;
+      int index = pick(0, 255);
+      int other = (index + 1 + pick(0, 254)) % 256;
+      logic [31:0] value = next_main();
+      string where = $sformatf("table read cut by presetn, point %0d", point);
+      table_write(select, index, value, where);
+      table_write(select, other, ~value, where);
+      fork
+        begin
+          apb_transfer(table_address(select, index), 0, 0);
+          if (last_result == result_aborted) begin
+            cut++;
+          end else if (last_result == result_refused) begin
+            fail($sformatf("%s: read of %s ended with apb_pslverr", where, table_name(select, index)));
+          end else begin
+            answered_before++;
+            assert (last_data == value)
+            else fail($sformatf("%s: read of %s before presetn gave 0x%08h, not 0x%08h", where,
+                                table_name(select, index), last_data, value));
+          end
+        end
+        begin
+          #(offset);
+          reset_pulse(0, 1, reset_minimum);
+          if (point % 2) begin
+            table_write(select, other, value ^ 32'h0f0f0f0f, {where, ", write in the first cycle after the reset"},
+                        1);
+            table_check(select, other, {where, ", read after that write"});
+          end else begin
+            table_check(select, other, {where, ", read of another word in the first cycle after the reset"}, 1);
+          end
+        end
+      join
+      table_check(select, index, {where, ", the same word after the reset"});
+    end
+    $display("tables: presetn during %0d table reads, %0d answered before it, %0d cut", points, answered_before, cut);
+  endtask
+
+  // A table access whose setup phase is the first pclk edge after the reset ends. Since presetn alone keeps the
+  // tables, half of its trials first read a word written before the reset.
+  task automatic table_first_access(input bit core, input bit apb, input int trial);
+    int select = trial % 2;
+    int index = pick(0, 255);
+    bit read_first = !core && trial >= 2;
+    int release_edge;
+    string where = $sformatf("table access in the first cycle after %s, trial %0d",
+                             core && apb ? "both resets" : core ? "rst_n" : "presetn", trial);
+    if (read_first)
+      table_write(1 - select, index, next_main(), {where, ", before the reset"});
+    @(negedge pclk);
+    #(pick(1000, 18000) / 1000.0);
+    reset_pulse(core, apb, reset_minimum + pick(0, 40));
+    release_edge = pclk_count;
+    if (read_first)
+      table_check(1 - select, index, {where, ", read of a word written before the reset"}, 1);
+    else
+      table_write(select, index, next_main(), where, 1);
+    if (last_access_edge != release_edge + 2)
+      fail($sformatf("%s: the bench began the access phase at pclk edge %0d, not at edge %0d", where,
+                     last_access_edge, release_edge + 2));
+    if (read_first)
+      table_write(select, index, next_main(), where);
+    table_check(select, index, {where, ", read right after the write"});
+  endtask
+
+  task automatic run_tables();
+    load_case("workload");
+    first_reset();
+    table_reads();
+    table_core_reset_sweep();
+    table_apb_reset_sweep();
+    for (int trial = 0; trial < 4; trial++) begin
+      table_first_access(1, 0, trial);
+      table_first_access(0, 1, trial);
+      table_first_access(1, 1, trial);
+    end
+  endtask
+
   task automatic run_resync();
     load_case("resync");
     first_reset();
@@ -2093,6 +2337,7 @@
       "count_saturate": run_count_saturate();
       "count_busy": run_count_busy();
       "count_resets": run_count_resets();
+      "tables": run_tables();
       default: abort_run($sformatf("unknown run '%s'", name));
     endcase
   endtask
diff -ruN a/tb/table_access_tb.sv b/tb/table_access_tb.sv
--- a/tb/table_access_tb.sv
+++ b/tb/table_access_tb.sv
@@ -0,0 +1,453 @@
+// The bench counts accesses at the pins of both table macros, so it names them inside the design. A flat netlist
+// keeps each macro's hierarchical name as one escaped identifier: compile with +define+GATE_NETLIST there.
+`ifdef GATE_NETLIST
+`define TABLE_S_PIN(pin) dut.\u_lin_s.table.macro .pin
+`define TABLE_L_PIN(pin) dut.\u_lin_l.table.macro .pin
+`else
+`define TABLE_S_PIN(pin) dut.u_lin_s.\table .macro.pin
+`define TABLE_L_PIN(pin) dut.u_lin_l.\table .macro.pin
+`endif
+
+module table_access_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam real clk_half = 3.635;
+  localparam real pclk_half = 10.0;
+  localparam real reset_ns = 200.0;
+  localparam logic [11:0] addr_ctrl = 12'h000;
+  localparam logic [11:0] addr_status = 12'h004;
+  localparam logic [11:0] table_base [2] = '{12'h800, 12'hc00};
+  localparam int table_words = 256;
+  localparam int reads_per_pixel = 16;
+  localparam int tile_beats = 512;
+  localparam int block_beats = 256;
+  localparam int tile_words = 64;
+  localparam int show_errors = 16;
+
+  localparam int phase_none = 0;
+  localparam int phase_load = 1;
+  localparam int phase_idle = 2;
+  localparam int phase_reads = 3;
+  localparam int phase_writes = 4;
+  localparam int phase_pixels = 5;
+  localparam int phase_after = 6;
+  localparam int phases = 7;
+  string phase_name [phases] = '{"reset", "load", "idle", "register reads", "register writes", "pixel run",
+                                 "idle after the run"};
+
+  localparam int kind_read = 0;
+  localparam int kind_write = 1;
+  localparam int kind_other = 2;
+  localparam int kind_unknown = 3;
+  localparam int kinds = 4;
+
+  logic clk = 0;
+  logic pclk = 0;
+  logic rst_n = 1;
+  logic presetn = 1;
+  logic [63:0] s_axis_tdata = '0;
+  logic s_axis_tuser = 0;
+  logic s_axis_tlast = 0;
+  logic s_axis_tvalid = 0;
+  wire s_axis_tready;
+  wire [31:0] m_axis_tdata;
+  wire m_axis_tlast;
+  wire m_axis_tvalid;
+  logic m_axis_tready = 1;
+  logic [143:0] raw_in = '0;
+  wire [143:0] raw_out;
+  logic [11:0] apb_paddr = '0;
+  logic apb_psel = 0;
+  logic apb_penable = 0;
+  logic apb_pwrite = 0;
+  logic [31:0] apb_pwdata = '0;
+  wire [31:0] apb_prdata;
+  wire apb_pready;
+  wire apb_pslverr;
+  logic scan_en = 0;
+  logic test_mode = 0;
+  logic [7:0] scan_in = '0;
+  wire [7:0] scan_out;
+
+  depth_engine dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .pclk(pclk),
+    .presetn(presetn),
+    .s_axis_tdata(s_axis_tdata),
+    .s_axis_tuser(s_axis_tuser),
+    .s_axis_tlast(s_axis_tlast),
+    .s_axis_tvalid(s_axis_tvalid),
+    .s_axis_tready(s_axis_tready),
+    .m_axis_tdata(m_axis_tdata),
+    .m_axis_tlast(m_axis_tlast),
+    .m_axis_tvalid(m_axis_tvalid),
+    .m_axis_tready(m_axis_tready),
+    .raw_in(raw_in),
+    .raw_out(raw_out),
+    .apb_paddr(apb_paddr),
+    .apb_psel(apb_psel),
+    .apb_penable(apb_penable),
+    .apb_pwrite(apb_pwrite),
+    .apb_pwdata(apb_pwdata),
+    .apb_prdata(apb_prdata),
+    .apb_pready(apb_pready),
+    .apb_pslverr(apb_pslverr),
+    .scan_en(scan_en),
+    .test_mode(test_mode),
+    .scan_in(scan_in),
+    .scan_out(scan_out)
+  );
+
+  // pclk starts 1.3 ns late so that no edges of the two clocks meet
+  initial forever #(clk_half) clk = ~clk;
+  initial begin
+    #1.3;
+    forever #(pclk_half) pclk = ~pclk;
+  end
+
+  // macro pins
+  wire [1:0] macro_clk = {`TABLE_L_PIN(A_CLK), `TABLE_S_PIN(A_CLK)};
+  wire [1:0] macro_men = {`TABLE_L_PIN(A_MEN), `TABLE_S_PIN(A_MEN)};
+  wire [1:0] macro_wen = {`TABLE_L_PIN(A_WEN), `TABLE_S_PIN(A_WEN)};
+  wire [1:0] macro_ren = {`TABLE_L_PIN(A_REN), `TABLE_S_PIN(A_REN)};
+
+  int phase = phase_none;
+  int counts [phases][2][kinds];
+  int cycles [phases];
+  logic [2:0] held [2];
+
+  // The enables are taken at the falling edge before each rising one: in a netlist without delays the macro's
+  // clock and the registers that drive its enables switch in the same time step.
+  for (genvar index = 0; index < 2; index++) begin : counter
+    always @(negedge macro_clk[index])
+      held[index] = {macro_men[index], macro_wen[index], macro_ren[index]};
+
+    always @(posedge macro_clk[index]) begin
+      if ($isunknown(held[index]))
+        counts[phase][index][kind_unknown]++;
+      else if (held[index][2] && held[index][1])
+        counts[phase][index][kind_write]++;
+      else if (held[index][2] && held[index][0])
+        counts[phase][index][kind_read]++;
+      else if (held[index][2])
+        counts[phase][index][kind_other]++;
+    end
+  end
+
+  always @(posedge clk)
+    cycles[phase]++;
+
+  int failures = 0;
+  int shown = 0;
+
+  function automatic void fail(input string text);
+    if (shown < show_errors)
+      $display("FAIL: %s", text);
+    shown++;
+    failures++;
+  endfunction
+
+  function automatic logic [31:0] pattern(input int select, input int word);
+    return (32'h9e37_79b9 * (word + 1)) ^ (select ? 32'h5a5a_0f0f : 32'h0f0f_a5a5) ^ {8'(word), 24'd0};
+  endfunction
+
+  // apb; outputs are read at the falling edge of pclk, where the design is settled
+  logic [31:0] last_data;
+  bit last_error;
+
+  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] data);
+    int waited = 0;
+    bit ready = 0;
+    apb_paddr = address;
+    apb_pwrite = write;
+    apb_pwdata = write ? data : 32'h0;
+    apb_psel = 1;
+    apb_penable = 0;
+    @(negedge pclk);
+    apb_penable = 1;
+    while (!ready) begin
+      @(negedge pclk);
+      ready = apb_pready;
+      last_data = apb_prdata;
+      last_error = apb_pslverr;
+      waited++;
+      if (waited > 200) begin
+        fail($sformatf("no apb_pready within 200 pclk cycles at 0x%03h", address));
+        break;
+      end
+    end
+    @(negedge pclk);
+    apb_psel = 0;
+    apb_penable = 0;
+    apb_pwrite = 0;
+  endtask
+
+  task automatic table_write(input int select, input int word, input logic [31:0] data);
+    apb_access(table_base[select] + 12'(4 * word), 1, data);
+    if (last_error)
+      fail($sformatf("write of TABLE_%s[%0d] refused", select ? "L" : "S", word));
+  endtask
+
+  task automatic table_read(input int select, input int word, input logic [31:0] expected);
+    apb_access(table_base[select] + 12'(4 * word), 0, 0);
+    if (last_error)
+      fail($sformatf("read of TABLE_%s[%0d] refused", select ? "L" : "S", word));
+    else if (last_data !== expected)
+      fail($sformatf("read of TABLE_%s[%0d]: expected 0x%08h, seen 0x%08h", select ? "L" : "S", word, expected,
+                     last_data));
+  endtask
+
+  function automatic int total(input int which, input int select, input int kind);
+    return counts[which][select][kind];
+  endfunction
+
+  // accesses of each table in one register access, against exactly one of the addressed table
+  int window [2][kinds];
+  int per_access [2][3];
+
+  task automatic window_start();
+    for (int select = 0; select < 2; select++)
+      for (int kind = 0; kind < kinds; kind++)
+        window[select][kind] = counts[phase][select][kind];
+  endtask
+
+  task automatic window_check(input int select, input int word, input int kind);
+    int seen [2][kinds];
+    for (int index = 0; index < 2; index++)
+      for (int other = 0; other < kinds; other++)
+        seen[index][other] = counts[phase][index][other] - window[index][other];
+    per_access[kind][0] += seen[select][kind];
+    per_access[kind][1] += seen[select][kind_read] + seen[select][kind_write] + seen[select][kind_other] -
+                           seen[select][kind];
+    per_access[kind][2] += seen[1 - select][kind_read] + seen[1 - select][kind_write] + seen[1 - select][kind_other];
+    for (int index = 0; index < 2; index++)
+      for (int other = 0; other < kinds; other++)
+        if (seen[index][other] != (index == select && other == kind ? 1 : 0))
+          fail($sformatf("%s of TABLE_%s[%0d]: TABLE_%s had %0d reads, %0d writes, %0d other enabled edges, %0d unknown",
+                         kind == kind_read ? "register read" : "register write", select ? "L" : "S", word,
+                         index ? "L" : "S", seen[index][kind_read], seen[index][kind_write], seen[index][kind_other],
+                         seen[index][kind_unknown]));
+  endtask
+
+  task automatic wait_idle();
+    for (int attempt = 0; attempt < 100; attempt++) begin
+      apb_access(addr_status, 0, 0);
+      if (!last_error && last_data[0] == 1'b0)
+        return;
+    end
+    fail("STATUS.BUSY still set after 100 reads");
+  endtask
+
+  // sample stream
+  int words_taken = 0;
+  logic [31:0] lfsr = 32'h1357_9bdf;
+
+  always @(negedge clk)
+    if (m_axis_tvalid === 1'b1 && m_axis_tready)
+      words_taken++;
+
+  task automatic stream_tiles(input int tiles);
+    int beat = 0;
+    @(negedge clk);
+    while (beat < tiles * tile_beats) begin
+      if (!s_axis_tvalid) begin
+        for (int lane = 0; lane < 4; lane++) begin
+          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
+          s_axis_tdata[16 * lane +: 16] = {4'd0, lfsr[11:0]};
+        end
+        s_axis_tuser = beat % tile_beats >= block_beats;
+        s_axis_tlast = beat % block_beats == block_beats - 1;
+        s_axis_tvalid = 1;
+      end
+      if (s_axis_tready === 1'b1) begin
+        @(negedge clk);
+        s_axis_tvalid = 0;
+        beat++;
+      end else begin
+        @(negedge clk);
+      end
+    end
+    s_axis_tvalid = 0;
+    s_axis_tlast = 0;
+  endtask
+
+  localparam real watchdog_ns = 2.0e6;
+
+  initial begin
+    #(watchdog_ns);
+    $display("watchdog: no end after %0.0f ns", watchdog_ns);
+    $error("time-out");
+    $display("FAIL");
+    $finish;
+  end
+
+  int idle_cycles = 400;
+  int words = table_words;
+  int tiles = 1;
+  int register_reads [2];
+  int register_writes [2];
+  int quiet [2] = '{phase_idle, phase_after};
+
+  initial begin
+    void'($value$plusargs("idle_cycles=%d", idle_cycles));
+    void'($value$plusargs("words=%d", words));
+    void'($value$plusargs("tiles=%d", tiles));
+    if (words < 8 || words > table_words || idle_cycles < 1 || tiles < 0) begin
+      $error("plusargs out of range: +words=%0d +idle_cycles=%0d +tiles=%0d", words, idle_cycles, tiles);
+      $display("FAIL");
+      $finish;
+    end
+    $display("table access: %0d words a table, idle stretch of %0d cycles, pixel run of %0d tiles of 64 pixels", words, idle_cycles, tiles);
+
+    // reset
+    #2.0;
+    rst_n = 0;
+    presetn = 0;
+    #(reset_ns);
+    @(negedge pclk) presetn = 1;
+    repeat (5) @(negedge clk);
+    rst_n = 1;
+    repeat (8) @(negedge pclk);
+
+    // load both tables
+    phase = phase_load;
+    for (int word = 0; word < words; word++)
+      for (int select = 0; select < 2; select++)
+        table_write(select, word, pattern(select, word));
+    repeat (8) @(negedge pclk);
+
+    // idle stretch with nothing in flight
+    @(negedge clk);
+    phase = phase_idle;
+    repeat (idle_cycles) @(negedge clk);
+    phase = phase_none;
+
+    // register reads: runs of one table, then the tables in turn
+    @(negedge pclk);
+    phase = phase_reads;
+    for (int step = 0; step < 48; step++) begin
+      automatic int select = step < 8 ? 0 : step < 16 ? 1 : step % 2;
+      automatic int word = (step * 37 + 5) % words;
+      window_start();
+      table_read(select, word, pattern(select, word));
+      window_check(select, word, kind_read);
+      register_reads[select]++;
+    end
+
+    // register writes, each read back
+    phase = phase_writes;
+    for (int step = 0; step < 16; step++) begin
+      automatic int select = step % 3 == 0 ? 0 : 1;
+      automatic int word = (step * 53 + 11) % words;
+      window_start();
+      table_write(select, word, ~pattern(select, word));
+      window_check(select, word, kind_write);
+      register_writes[select]++;
+    end
+    phase = phase_reads;
+    for (int step = 0; step < 16; step++) begin
+      automatic int select = step % 3 == 0 ? 0 : 1;
+      automatic int word = (step * 53 + 11) % words;
+      window_start();
+      table_read(select, word, ~pattern(select, word));
+      window_check(select, word, kind_read);
+      register_reads[select]++;
+    end
+    repeat (4) @(negedge pclk);
+    phase = phase_none;
+
+    // pixel run
+    if (tiles > 0) begin
+      phase = phase_pixels;
+      apb_access(addr_ctrl, 1, 1);
+      fork
+        stream_tiles(tiles);
+        begin
+          automatic int waited = 0;
+          while (words_taken < tiles * tile_words && waited < tiles * 20000) begin
+            @(negedge clk);
+            waited++;
+          end
+        end
+      join
+      if (words_taken != tiles * tile_words)
+        fail($sformatf("the pixel run gave %0d words, not %0d", words_taken, tiles * tile_words));
+      apb_access(addr_ctrl, 1, 0);
+      wait_idle();
+      repeat (4) @(negedge pclk);
+      phase = phase_after;
+      repeat (idle_cycles / 2) @(negedge clk);
+      phase = phase_none;
+    end
+
+    // counts
+    for (int which = phase_load; which < phases; which++) begin
+      if (which >= phase_pixels && tiles == 0)
+        continue;
+      $display("count %s: %0d cycles; TABLE_S %0d reads, %0d writes, %0d other; TABLE_L %0d reads, %0d writes, %0d other",
+               phase_name[which], cycles[which], total(which, 0, kind_read), total(which, 0, kind_write),
+               total(which, 0, kind_other), total(which, 1, kind_read), total(which, 1, kind_write),
+               total(which, 1, kind_other));
+      for (int select = 0; select < 2; select++)
+        if (total(which, select, kind_unknown) != 0)
+          fail($sformatf("%s: %0d rising edges with an unknown enable on TABLE_%s", phase_name[which],
+                         total(which, select, kind_unknown), select ? "L" : "S"));
+    end
+    for (int select = 0; select < 2; select++)
+      $display("count idle TABLE_%s: %0.4f reads and %0.4f writes per cycle", select ? "L" : "S",
+               real'(total(phase_idle, select, kind_read)) / cycles[phase_idle],
+               real'(total(phase_idle, select, kind_write)) / cycles[phase_idle]);
+    for (int kind = kind_read; kind <= kind_write; kind++) begin
+      automatic int accesses = kind == kind_read ? register_reads[0] + register_reads[1]
+                                                 : register_writes[0] + register_writes[1];
+      $display("count per register %s: %0.3f %ss and %0.3f other accesses of the addressed table, %0.3f accesses of the other (%0d %ss)",
+               kind == kind_read ? "read" : "write", real'(per_access[kind][0]) / accesses,
+               kind == kind_read ? "read" : "write", real'(per_access[kind][1]) / accesses,
+               real'(per_access[kind][2]) / accesses, accesses, kind == kind_read ? "read" : "write");
+    end
+
+    // judgement by phase
+    shown = 0;
+    for (int select = 0; select < 2; select++) begin
+      automatic string name = select ? "TABLE_L" : "TABLE_S";
+      if (total(phase_load, select, kind_write) != words || total(phase_load, select, kind_read) != 0 ||
+          total(phase_load, select, kind_other) != 0)
+        fail($sformatf("load: %s had %0d writes for %0d register writes, and %0d reads", name,
+                       total(phase_load, select, kind_write), words, total(phase_load, select, kind_read)));
+      foreach (quiet[index]) begin
+        automatic int which = quiet[index];
+        if (which == phase_after && tiles == 0)
+          continue;
+        if (total(which, select, kind_read) + total(which, select, kind_write) + total(which, select, kind_other) != 0)
+          fail($sformatf("%s: %s had %0d reads, %0d writes and %0d other enabled edges in %0d cycles",
+                         phase_name[which], name, total(which, select, kind_read), total(which, select, kind_write),
+                         total(which, select, kind_other), cycles[which]));
+      end
+      if (total(phase_reads, select, kind_read) != register_reads[select] ||
+          total(phase_reads, select, kind_write) != 0)
+        fail($sformatf("register reads: %s had %0d reads and %0d writes for %0d register reads", name,
+                       total(phase_reads, select, kind_read), total(phase_reads, select, kind_write),
+                       register_reads[select]));
+      if (total(phase_writes, select, kind_write) != register_writes[select] ||
+          total(phase_writes, select, kind_read) != 0)
+        fail($sformatf("register writes: %s had %0d writes and %0d reads for %0d register writes", name,
+                       total(phase_writes, select, kind_write), total(phase_writes, select, kind_read),
+                       register_writes[select]));
+      if (tiles > 0 && (total(phase_pixels, select, kind_read) != reads_per_pixel * words_taken ||
+                        total(phase_pixels, select, kind_write) != 0))
+        fail($sformatf("pixel run: %s had %0d reads and %0d writes for %0d pixels", name,
+                       total(phase_pixels, select, kind_read), total(phase_pixels, select, kind_write), words_taken));
+    end
+
+    if (failures != 0) begin
+      $error("%0d failures", failures);
+      $display("FAIL");
+    end else begin
+      $display("PASS");
+    end
+    $finish;
+  end
+
+endmodule
