module depth_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int max_config = 4096;
  localparam int max_beats = 16384;
  localparam int max_words = 2048;
  localparam int block_beats = 256;
  localparam int tile_beats = 512;
  localparam int tile_words = 64;
  localparam int endless = 1 << 30;
  localparam real reset_minimum = 80.0;
  localparam real pclk_period = 20.0;

  localparam logic [11:0] addr_ctrl = 12'h000;
  localparam logic [11:0] addr_status = 12'h004;
  localparam logic [11:0] addr_exposure = 12'h008;
  localparam logic [11:0] addr_limits = 12'h00c;
  localparam logic [11:0] addr_weights = 12'h010;
  localparam logic [11:0] addr_freq = 12'h014;
  localparam logic [11:0] addr_threshold = 12'h018;
  localparam logic [11:0] addr_det_min = 12'h01c;

  localparam int kind_ctrl = 0;
  localparam int kind_status = 1;
  localparam int kind_config = 2;
  localparam int kind_cos = 3;
  localparam int kind_sin = 4;
  localparam int kind_cc = 5;
  localparam int kind_cs = 6;
  localparam int kind_ss = 7;
  localparam int kind_table = 8;
  localparam int kind_none = 9;

  localparam int result_ok = 0;
  localparam int result_refused = 1;
  localparam int result_aborted = 2;

  // how a core reset met an apb transfer
  localparam int class_normal = 0;
  localparam int class_early = 1;
  localparam int class_late = 2;
  localparam int class_error = 3;

  // register test values
  localparam logic [31:0] clamp_values [8] = '{32'h00007fff, 32'hffff8000, 32'h0000dfff, 32'h00002001, 32'h12341fff,
                                               32'hffffe000, 32'h00002000, 32'h0000c000};
  localparam logic [11:0] undecoded [8] = '{12'h020, 12'h03c, 12'h08c, 12'h09c, 12'h0fc, 12'h100, 12'h400, 12'h7fc};

  // ports
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic [63:0] s_axis_tdata = 0;
  logic s_axis_tuser = 0;
  logic s_axis_tlast = 0;
  logic s_axis_tvalid = 0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 0;
  logic [143:0] raw_in = 0;
  wire [143:0] raw_out;
  logic [11:0] apb_paddr = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  depth_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .raw_in(raw_in),
    .raw_out(raw_out),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  int unsigned seed = 1;
  real clk_period = 7.27;
  real clk_half = 3.635;
  real clk_phase = 0.0;
  real pclk_phase = 0.0;
  real watchdog_ns = 3.0e6;

  // error count
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("error at %0.3f ns: %s", $realtime, message);
    else if (errors == 61)
      $display("error at %0.3f ns: further errors are counted but not printed", $realtime);
  endfunction

  // random numbers, one stream per user so that runs repeat exactly
  int unsigned random_main = 1;
  int unsigned random_input = 2;
  int unsigned random_output = 3;
  int unsigned random_raw = 4;

  function automatic int unsigned xorshift(int unsigned state);
    int unsigned x = (state == 0) ? 32'h9e3779b9 : state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic int unsigned next_main();
    random_main = xorshift(random_main);
    return random_main;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_main() % (high - low + 1));
  endfunction

  // vectors
  logic [43:0] config_lines [max_config];
  logic [67:0] beat_lines [max_beats];
  logic [35:0] word_lines [max_words];
  logic [31:0] count_lines [3];
  int config_count = 0;
  int beat_count = 0;
  int word_count = 0;
  bit stream_clean = 0;

  // clock edges, for keeping asynchronous events off them
  real last_clk_edge = -100.0;
  real last_pclk_edge = -100.0;
  real last_pclk_fall = -100.0;
  int pclk_count = 0;
  int clk_count = 0;

  function automatic bit near_edge();
    real now = $realtime;
    return (now - last_clk_edge < 0.2) || (last_clk_edge + clk_half - now < 0.2) ||
           (now - last_pclk_edge < 0.2) || (last_pclk_edge + pclk_period / 2.0 - now < 0.2);
  endfunction

  task automatic settle();
    while (near_edge())
      #0.25;
  endtask

  task automatic clk_process();
    last_clk_edge = clk_phase - clk_half;
    #(clk_phase);
    forever begin
      last_clk_edge = $realtime;
      clk = ~clk;
      #(clk_half);
    end
  endtask

  task automatic pclk_process();
    last_pclk_edge = pclk_phase - pclk_period / 2.0;
    #(pclk_phase);
    forever begin
      last_pclk_edge = $realtime;
      if (pclk)
        last_pclk_fall = $realtime;
      pclk = ~pclk;
      #(pclk_period / 2.0);
    end
  endtask

  // reset bookkeeping; outputs are judged only once the reset of their side has acted
  bit armed = 0;
  bit apb_armed = 0;
  int core_resets = 0;
  int apb_resets = 0;
  int reset_epoch = 0;
  int rst_n_fall_edge = -1000;
  int presetn_fall_edge = -1000;
  real rst_n_fall_time = -1.0;
  real presetn_fall_time = -1.0;
  bit run_known_clear = 1;
  bit idle_since_reset = 1;
  bit predicted_input_error = 0;
  int reset_beat = 0;

  // register model
  logic [31:0] config_value [8];
  int step_cos [8];
  int step_sin [8];
  logic [31:0] table_value [2][256];
  bit table_known [2][256];

  localparam int default_cos [8] = '{8192, 5793, 0, -5793, -8192, -5793, 0, 5793};
  localparam int default_sin [8] = '{0, 5793, 8192, 5793, 0, -5793, -8192, -5793};

  function automatic logic [31:0] config_mask(int index);
    case (index)
      2, 3: return 32'h0fff0fff;
      4: return 32'h000000ff;
      5: return 32'h00001fff;
      default: return 32'h0000ffff;
    endcase
  endfunction

  function automatic logic [31:0] config_reset(int index);
    case (index)
      2: return 32'h01000400;
      3: return 32'h0fff0000;
      4: return 32'h00000084;
      5: return 32'h00000800;
      6: return 32'h00000000;
      default: return 32'h00000040;
    endcase
  endfunction

  function automatic int clamp_step(logic [31:0] data);
    int value = int'($signed(data[15:0]));
    if (value > 8192)
      value = 8192;
    if (value < -8192)
      value = -8192;
    return value;
  endfunction

  function automatic int derived(int a, int b);
    longint product = longint'(a) * longint'(b) + 64'sd4096;
    return int'(product >>> 13);
  endfunction

  function automatic int kind_of(logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    if (word == 12'h000)
      return kind_ctrl;
    if (word == 12'h004)
      return kind_status;
    if (word >= 12'h008 && word <= 12'h01c)
      return kind_config;
    if (word >= 12'h040 && word <= 12'h07c)
      return word[2] ? kind_sin : kind_cos;
    if (word >= 12'h080 && word <= 12'h0fc) begin
      case (word[3:2])
        2'd0: return kind_cc;
        2'd1: return kind_cs;
        2'd2: return kind_ss;
        default: return kind_none;
      endcase
    end
    if (word >= 12'h800)
      return kind_table;
    return kind_none;
  endfunction

  function automatic void model_reset();
    for (int index = 2; index < 8; index++)
      config_value[index] = config_reset(index);
    for (int k = 0; k < 8; k++) begin
      step_cos[k] = default_cos[k];
      step_sin[k] = default_sin[k];
    end
    for (int select = 0; select < 2; select++)
      for (int index = 0; index < 256; index++)
        table_known[select][index] = 0;
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data);
    case (kind_of(address))
      kind_config: config_value[address[4:2]] = data & config_mask(int'(address[4:2]));
      kind_cos: step_cos[address[5:3]] = clamp_step(data);
      kind_sin: step_sin[address[5:3]] = clamp_step(data);
      kind_table: begin
        table_value[address[10]][address[9:2]] = data;
        table_known[address[10]][address[9:2]] = 1;
      end
      default: ;
    endcase
  endfunction

  // expected read data; known is 0 where the bench cannot tell
  function automatic logic [31:0] model_read(logic [11:0] address, output bit known);
    int k;
    known = 1;
    case (kind_of(address))
      kind_config: return config_value[address[4:2]];
      kind_cos: return step_cos[address[5:3]];
      kind_sin: return step_sin[address[5:3]];
      kind_cc: begin
        k = int'(address[6:4]);
        return derived(step_cos[k], step_cos[k]);
      end
      kind_cs: begin
        k = int'(address[6:4]);
        return derived(step_cos[k], step_sin[k]);
      end
      kind_ss: begin
        k = int'(address[6:4]);
        return derived(step_sin[k], step_sin[k]);
      end
      kind_table: begin
        known = table_known[address[10]][address[9:2]];
        return table_value[address[10]][address[9:2]];
      end
      default: begin
        known = 0;
        return 0;
      end
    endcase
  endfunction

  function automatic bit refusal_expected(logic [11:0] address, bit write, bit busy);
    int kind = kind_of(address);
    if (kind == kind_none)
      return 1;
    if (busy && kind == kind_table)
      return 1;
    if (busy && write && (kind == kind_config || kind == kind_cos || kind == kind_sin))
      return 1;
    return 0;
  endfunction

  // apb completions, taken at the rising edge of pclk
  int apb_done_count = 0;
  int apb_seen_edge = 0;
  logic [31:0] apb_seen_data = 0;
  logic apb_seen_error = 0;
  int pclk_edges_in_core_reset = 0;

  always @(posedge pclk) begin
    pclk_count <= pclk_count + 1;
    if (presetn && apb_psel && apb_penable && apb_pready) begin
      apb_seen_data <= apb_prdata;
      apb_seen_error <= apb_pslverr;
      apb_seen_edge <= pclk_count + 1;
      apb_done_count <= apb_done_count + 1;
    end

    // no transfer is accepted while the logic behind the port is in reset
    if (apb_armed && !presetn)
      assert (!apb_pready)
      else fail("apb_pready is high while presetn is asserted");
    if (armed && apb_armed && !rst_n) begin
      // the bridge sees the core reset through a two-stage synchronizer, so the first three edges are exempt
      if (pclk_edges_in_core_reset >= 3)
        assert (!apb_pready)
        else fail($sformatf("apb_pready is high at pclk edge %0d of a core reset", pclk_edges_in_core_reset + 1));
      pclk_edges_in_core_reset <= pclk_edges_in_core_reset + 1;
    end else begin
      pclk_edges_in_core_reset <= 0;
    end
  end

  // apb master
  localparam int mode_plain = 0;
  localparam int mode_write = 1;
  localparam int mode_read = 2;
  localparam int mode_expect = 3;

  bit apb_busy = 0;
  int apb_accesses = 0;
  int last_result = result_ok;
  int last_class = class_normal;
  int last_access_edge = -1;
  logic [31:0] last_data = 0;
  int class_count [4] = '{0, 0, 0, 0};
  int aborted_count = 0;

  // One process serves every request, so that the transfer and its checks are built once: Verilator copies a task
  // into each place that calls it.
  bit request_pending = 0;
  int request_mode = mode_plain;
  logic [11:0] request_address = 0;
  bit request_write = 0;
  logic [31:0] request_data = 0;
  bit request_busy = 0;
  bit request_immediate = 0;
  logic [31:0] request_expected = 0;
  string request_what = "";

  task automatic apb_request(input int mode, input logic [11:0] address, input bit write, input logic [31:0] data,
                             input bit busy, input bit immediate, input logic [31:0] expected, input string what);
    apb_busy = 1;
    request_mode = mode;
    request_address = address;
    request_write = write;
    request_data = data;
    request_busy = busy;
    request_immediate = immediate;
    request_expected = expected;
    request_what = what;
    request_pending = 1;
    wait (!request_pending);
  endtask

  // a transfer whose outcome the caller judges from last_result, last_class and last_data
  task automatic apb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                              input bit immediate = 0);
    apb_request(mode_plain, address, write, data, 0, immediate, 0, "");
  endtask

  // a write that the model follows; busy gives the expected refusal
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit busy = 0,
                           input bit immediate = 0);
    apb_request(mode_write, address, 1, data, busy, immediate, 0, "");
  endtask

  // a read checked against the model
  task automatic apb_read(input logic [11:0] address, input bit busy = 0, input bit immediate = 0);
    apb_request(mode_read, address, 0, 0, busy, immediate, 0, "");
  endtask

  // a read of a value given by the caller
  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what,
                            input bit immediate = 0);
    apb_request(mode_expect, address, 0, 0, 0, immediate, expected, what);
  endtask

  task automatic apb_abort();
    apb_psel = 0;
    apb_penable = 0;
    aborted_count++;
    last_result = result_aborted;
  endtask

  // Starts at once when called on a falling edge of pclk or at a settled time (immediate), else on the next
  // falling edge. Inputs change only on falling edges, and completions are read from the rising-edge sampler.
  task automatic apb_cycle(input logic [11:0] address, input bit write, input logic [31:0] data, input bit immediate);
    int start_count;
    int waited;
    int done_edge;
    real start_time;
    last_result = result_aborted;
    last_class = class_normal;
    last_access_edge = -1;
    last_data = 0;
    if (!presetn) begin
      wait (presetn);
      settle();
    end else if (!immediate && $realtime != last_pclk_fall) begin
      @(negedge pclk);
    end
    start_time = $realtime;
    if (write && kind_of(address) == kind_ctrl && data[0]) begin
      run_known_clear = 0;
      idle_since_reset = 0;
    end
    start_count = apb_done_count;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? data : next_main();
    apb_psel = 1;
    apb_penable = 0;
    apb_accesses++;
    @(posedge pclk or negedge presetn);
    if (!presetn) begin
      apb_abort();
      return;
    end
    @(negedge pclk or negedge presetn);
    if (!presetn) begin
      apb_abort();
      return;
    end
    apb_penable = 1;
    last_access_edge = pclk_count + 1;
    waited = 0;
    forever begin
      @(negedge pclk or negedge presetn);
      if (apb_done_count != start_count)
        break;
      if (!presetn) begin
        apb_abort();
        return;
      end
      waited++;
      if (waited > 4000)
        abort_run($sformatf("apb %s of 0x%03h: no apb_pready after 4000 pclk cycles", write ? "write" : "read",
                            address));
    end
    done_edge = apb_seen_edge;
    last_data = apb_seen_data;
    last_result = apb_seen_error ? result_refused : result_ok;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwdata = next_main();

    // An access in flight at a core reset ends with pslverr once the core is out of reset. The bridge learns of the
    // reset through a two-stage synchronizer, so an access that it captured up to three pclk edges after the reset
    // fell may go either way, and one that completes within three edges of the fall was served before it.
    if (rst_n_fall_time >= start_time && rst_n_fall_edge >= done_edge)
      last_class = class_late;
    else if (rst_n_fall_edge >= last_access_edge - 3 && rst_n_fall_edge < done_edge) begin
      if (rst_n_fall_edge < last_access_edge)
        last_class = class_early;
      else if (done_edge <= rst_n_fall_edge + 3)
        last_class = class_late;
      else
        last_class = class_error;
    end
    class_count[last_class]++;
    if (last_class == class_error && last_result != result_refused)
      fail($sformatf("apb %s of 0x%03h was in flight when rst_n was asserted and ended without apb_pslverr",
                     write ? "write" : "read", address));
    if (write && kind_of(address) == kind_ctrl && !data[0] && last_result == result_ok && last_class == class_normal)
      run_known_clear = 1;
  endtask

  // the checks of each kind of request
  task automatic apb_serve();
    logic [11:0] address = request_address;
    bit write = request_write;
    logic [31:0] data = request_data;
    bit refuse = refusal_expected(address, write, request_busy);
    bit known;
    logic [31:0] expected;
    string action = write ? $sformatf("write of 0x%08h to 0x%03h", data, address)
                          : $sformatf("read of 0x%03h", address);
    apb_cycle(address, write, data, request_immediate);
    if (request_mode == mode_plain || last_result == result_aborted || last_class == class_late ||
        last_class == class_error)
      return;
    expected = request_mode == mode_expect ? request_expected : model_read(address, known);
    if (request_mode == mode_expect) begin
      known = 1;
      action = {action, " (", request_what, ")"};
    end
    if (last_class == class_normal) begin
      if (refuse && request_mode != mode_expect) begin
        assert (last_result == result_refused)
        else fail($sformatf("%s: expected apb_pslverr (%s), seen none", action,
                            kind_of(address) == kind_none ? "no register decodes it" : "the engine is busy"));
      end else begin
        assert (last_result == result_ok)
        else fail($sformatf("%s: unexpected apb_pslverr", action));
      end
    end
    if (write && last_result == result_ok)
      model_write(address, data);
    if (!write && last_result == result_ok && known)
      assert (last_data == expected)
      else fail($sformatf("%s: expected 0x%08h, seen 0x%08h", action, expected, last_data));
  endtask

  initial begin
    forever begin
      wait (request_pending);
      apb_serve();
      apb_busy = 0;
      request_pending = 0;
    end
  end

  task automatic read_status(output logic [31:0] status);
    apb_transfer(addr_status, 0, 0);
    status = last_data;
    if (last_result != result_aborted && last_class == class_normal) begin
      assert (last_result == result_ok)
      else fail("read of STATUS: unexpected apb_pslverr");
    end
  endtask

  task automatic wait_idle(input string where);
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_status(status);
      if (last_result == result_ok && !status[0])
        return;
    end
    fail($sformatf("STATUS.BUSY still set 200 reads after %s", where));
  endtask

  task automatic expect_status(input bit busy, input bit input_error, input string where);
    logic [31:0] status;
    read_status(status);
    if (last_result == result_ok)
      assert (status == {30'd0, input_error, busy})
      else fail($sformatf("STATUS %s: expected BUSY %0d INPUT_ERROR %0d, seen 0x%08h", where, busy, input_error,
                          status));
  endtask

  // register checks
  task automatic check_registers(input bit busy = 0);
    apb_read(addr_ctrl, busy);
    for (int index = 2; index < 8; index++)
      apb_read(12'(4 * index), busy);
    for (int k = 0; k < 8; k++) begin
      apb_read(12'(12'h040 + 8 * k), busy);
      apb_read(12'(12'h044 + 8 * k), busy);
      apb_read(12'(12'h080 + 16 * k), busy);
      apb_read(12'(12'h084 + 16 * k), busy);
      apb_read(12'(12'h088 + 16 * k), busy);
    end
  endtask

  task automatic check_reset_values();
    model_reset();
    apb_expect(addr_ctrl, 0, "CTRL after reset");
    expect_status(0, 0, "after reset");
    check_registers();
    apb_read(12'h08c);
  endtask

  task automatic check_tables();
    for (int select = 0; select < 2; select++)
      for (int index = 0; index < 256; index++)
        apb_read(12'(12'h800 + 12'h400 * select + 4 * index));
  endtask

  task automatic load_config();
    for (int line = 0; line < config_count; line++)
      apb_write(config_lines[line][43:32], config_lines[line][31:0]);
  endtask

  task automatic start_run(input bit immediate = 0);
    apb_write(addr_ctrl, 1, 0, immediate);
  endtask

  task automatic stop_run();
    apb_write(addr_ctrl, 0);
  endtask

  // sample stream; a beat may carry an injected fault (flipped tuser, added or missing tlast, or left out)
  localparam int fault_none = 0;
  localparam int fault_tuser = 1;
  localparam int fault_add_last = 2;
  localparam int fault_drop_last = 3;
  localparam int fault_omit = 4;
  localparam int fault_beats = 65536;

  int beat_next = 0;
  int beat_stop = 0;
  int beats_taken = 0;
  int valid_percent = 100;
  int ready_percent = 100;
  bit random_pattern = 0;
  logic [2:0] beat_fault [fault_beats];
  logic [67:0] beat_offered = 0;

  always @(posedge clk) begin
    random_input = xorshift(random_input);
    if (random_pattern && clk_count % 97 == 0) begin
      case (random_input % 5)
        0: valid_percent = 100;
        1: valid_percent = 80;
        2: valid_percent = 40;
        3: valid_percent = 10;
        default: valid_percent = 95;
      endcase
    end
    if (s_axis_tvalid && s_axis_tready) begin
      beat_next = beat_next + 1;
      beats_taken = beats_taken + 1;
    end
    if (!(s_axis_tvalid && !s_axis_tready)) begin
      if (beat_fault[beat_next % fault_beats] == fault_omit)
        beat_next = beat_next + 1;
      random_input = xorshift(random_input);
      if (beat_next < beat_stop && int'(random_input % 100) < valid_percent) begin
        beat_offered = beat_lines[beat_next % beat_count];
        case (beat_fault[beat_next % fault_beats])
          fault_tuser: beat_offered[64] = ~beat_offered[64];
          fault_add_last: beat_offered[65] = 1;
          fault_drop_last: beat_offered[65] = 0;
          default: ;
        endcase
        s_axis_tlast <= beat_offered[65];
        s_axis_tuser <= beat_offered[64];
        s_axis_tdata <= beat_offered[63:0];
        s_axis_tvalid <= 1;
      end else begin
        s_axis_tlast <= random_input[7];
        s_axis_tuser <= random_input[9];
        s_axis_tdata <= {random_input, xorshift(random_input)};
        s_axis_tvalid <= 0;
      end
    end
  end

  // phase output
  int expect_index = 0;
  int expect_stop = 0;
  int words_taken = 0;
  int words_since_reset = 0;
  int word_cycle [max_words];
  logic [35:0] expected_line = 0;
  bit tile_lost [fault_beats / tile_beats];
  bit hold_pending = 0;
  logic [32:0] hold_word = 0;
  int hold_epoch = 0;

  function automatic string fields(logic [31:0] word);
    return $sformatf("phase 0x%05h contrast %0d low %0d invalid %0d clamp %0d", word[20:0], word[28:21], word[29],
                     word[30], word[31]);
  endfunction

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
    if (armed && m_axis_tvalid && m_axis_tready) begin
      while (expect_index % tile_words == 0 && tile_lost[(expect_index / tile_words) % (fault_beats / tile_beats)])
        expect_index = expect_index + tile_words;
      if (expect_index >= expect_stop) begin
        fail($sformatf("unexpected output word 0x%08h last %0d after %0d expected words", m_axis_tdata, m_axis_tlast,
                       expect_stop));
      end else begin
        expected_line = word_lines[expect_index % word_count];
        assert ({m_axis_tlast, m_axis_tdata} == expected_line[32:0])
        else fail($sformatf("word %0d (tile %0d pixel %0d): expected 0x%08h last %0d (%s), seen 0x%08h last %0d (%s)",
                            expect_index, expect_index / tile_words, expect_index % tile_words, expected_line[31:0],
                            expected_line[32], fields(expected_line[31:0]), m_axis_tdata, m_axis_tlast,
                            fields(m_axis_tdata)));
      end
      if (words_taken < max_words)
        word_cycle[words_taken] = clk_count;
      expect_index = expect_index + 1;
      words_taken = words_taken + 1;
      words_since_reset = words_since_reset + 1;
    end

    // a presented word stays, unchanged, until it is taken
    if (armed && rst_n && hold_pending && hold_epoch == reset_epoch)
      assert (m_axis_tvalid && {m_axis_tlast, m_axis_tdata} == hold_word)
      else fail($sformatf("m_axis word 0x%08h last %0d withdrawn or changed before m_axis_tready (now valid %0d, %s)",
                          hold_word[31:0], hold_word[32], m_axis_tvalid, $sformatf("0x%08h", m_axis_tdata)));
    hold_pending = m_axis_tvalid && !m_axis_tready;
    hold_word = {m_axis_tlast, m_axis_tdata};
    hold_epoch = reset_epoch;

    random_output = xorshift(random_output);
    if (random_pattern && clk_count % 131 == 0) begin
      case (random_output % 6)
        0: ready_percent = 100;
        1: ready_percent = 70;
        2: ready_percent = 30;
        3: ready_percent = 5;
        4: ready_percent = 0;
        default: ready_percent = 90;
      endcase
    end
    random_output = xorshift(random_output);
    m_axis_tready <= int'(random_output % 100) < ready_percent;
  end

  // port checks in clk, pass-through and scan outputs
  logic [143:0] raw_seen [3];
  int edges_after_release = 100;

  always @(posedge clk) begin
    logic [143:0] value;
    if (armed && !rst_n) begin
      assert (!s_axis_tready)
      else fail("s_axis_tready is high during a core reset");
      assert (!m_axis_tvalid)
      else fail("m_axis_tvalid is high during a core reset");
      assert (raw_out == 0)
      else fail("raw_out is not zero during a core reset");
    end
    if (apb_armed && !presetn)
      assert (!apb_pready)
      else fail("apb_pready is high while presetn is asserted");
    if (armed && run_known_clear)
      assert (!s_axis_tready)
      else fail("s_axis_tready is high while the run bit is clear");
    if (armed && idle_since_reset)
      assert (!m_axis_tvalid)
      else fail("m_axis_tvalid is high after a core reset before the run bit was set");
    if (armed)
      assert (scan_out == 0)
      else fail($sformatf("scan_out is 0x%02h while scan_en is low", scan_out));

    // raw_out is raw_in two cycles earlier. A core reset clears both stages, and the logic leaves reset two clk
    // edges after rst_n rises (its synchronizer, bypassed in test mode), so raw_out is zero up to the fourth edge
    // after the release (the second in test mode).
    if (rst_n)
      edges_after_release = edges_after_release < 100 ? edges_after_release + 1 : 100;
    else
      edges_after_release = 0;
    if (armed && rst_n) begin
      if (edges_after_release <= (test_mode ? 2 : 4)) begin
        assert (raw_out == 0)
        else fail($sformatf("raw_out is not zero at clk edge %0d after rst_n rose", edges_after_release));
      end else begin
        assert (raw_out == raw_seen[1])
        else fail($sformatf("raw_out 0x%036h is not raw_in two cycles earlier, 0x%036h", raw_out, raw_seen[1]));
      end
    end
    raw_seen[1] = raw_seen[0];
    raw_seen[0] = raw_in;
    for (int part = 0; part < 5; part++) begin
      random_raw = xorshift(random_raw);
      value = {value[111:0], random_raw};
    end
    raw_in <= value;
    scan_in <= value[7:0];
  end

  // resets
  function automatic int next_tile_start();
    return ((beat_next + tile_beats - 1) / tile_beats) * tile_words;
  endfunction

  task automatic assert_resets(input bit core, input bit apb);
    settle();
    if (core) begin
      rst_n = 0;
      rst_n_fall_edge = pclk_count;
      rst_n_fall_time = $realtime;
      core_resets++;
      reset_epoch++;
      run_known_clear = 1;
      idle_since_reset = 1;
      predicted_input_error = beat_next % tile_beats != 0;
      reset_beat = beat_next;
      expect_index = next_tile_start();
      words_since_reset = 0;
      model_reset();
      armed = 1;
    end
    if (apb) begin
      presetn = 0;
      presetn_fall_edge = pclk_count;
      presetn_fall_time = $realtime;
      apb_resets++;
      apb_armed = 1;
    end
  endtask

  task automatic release_resets(input bit core, input bit apb);
    settle();
    if (core)
      rst_n = 1;
    if (apb)
      presetn = 1;
  endtask

  task automatic reset_pulse(input bit core, input bit apb, input real length);
    assert_resets(core, apb);
    #(length);
    release_resets(core, apb);
  endtask

  // waits
  task automatic wait_words(input int target, input string where);
    int last = words_taken;
    int quiet = 0;
    while (words_taken < target) begin
      @(negedge clk);
      if (words_taken != last) begin
        last = words_taken;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > 30000)
        abort_run($sformatf("%s: no output word for 30000 cycles, %0d of %0d words taken, next expected word %0d",
                            where, words_taken, target, expect_index));
    end
  endtask

  task automatic wait_words_after_reset(input int target, input string where);
    wait_words(words_taken + target - words_since_reset, where);
  endtask

  task automatic check_no_more_words(input int cycles);
    int previous = words_taken;
    repeat (cycles) @(negedge clk);
    assert (words_taken == previous)
    else fail($sformatf("%0d output words after the last expected one", words_taken - previous));
  endtask

  task automatic finish_run();
    $display("apb accesses: %0d, of which %0d cut by presetn; across a core reset %0d early, %0d late, %0d in flight",
             apb_accesses, aborted_count, class_count[class_early], class_count[class_late], class_count[class_error]);
    $display("summary: test %s, seed %0d, clk %0.3f ns, %0d beats, %0d words, %0d core and %0d apb resets, %0d errors",
             test_name, seed, clk_period, beats_taken, words_taken, core_resets, apb_resets, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic abort_run(input string why);
    fail(why);
    finish_run();
  endtask

  // vector files
  task automatic load_case(input string name);
    string base = {"tests/cases/", name};
    for (int index = 0; index < 3; index++)
      count_lines[index] = 0;
    $readmemh({base, ".count.hex"}, count_lines);
    config_count = int'(count_lines[0]);
    beat_count = int'(count_lines[1]);
    word_count = int'(count_lines[2]);
    if (config_count == 0 || beat_count == 0 || word_count == 0 || config_count > max_config ||
        beat_count > max_beats || word_count > max_words)
      abort_run($sformatf("case %s: counts %0d, %0d, %0d do not fit the bench", name, config_count, beat_count,
                          word_count));
    for (int index = 0; index < max_config; index++)
      config_lines[index] = '1;
    for (int index = 0; index < max_beats; index++)
      beat_lines[index] = '1;
    for (int index = 0; index < max_words; index++)
      word_lines[index] = '1;
    $readmemh({base, ".cfg.hex"}, config_lines, 0, config_count - 1);
    $readmemh({base, ".beats.hex"}, beat_lines, 0, beat_count - 1);
    $readmemh({base, ".expect.hex"}, word_lines, 0, word_count - 1);
    if (config_lines[config_count - 1][43:40] != 0 || beat_lines[beat_count - 1][67:66] != 0 ||
        word_lines[word_count - 1][35:33] != 0)
      abort_run($sformatf("case %s: a vector file is shorter than its count", name));
    for (int line = 0; line < config_count; line++)
      if (config_lines[line][43:32] == addr_ctrl)
        abort_run($sformatf("case %s: the configuration writes CTRL", name));

    // a clean stream follows the block order exactly and gives one word per 8 beats
    stream_clean = beat_count % tile_beats == 0 && word_count * 8 == beat_count;
    for (int line = 0; line < beat_count; line++)
      if (beat_lines[line][64] != (line % tile_beats >= block_beats) ||
          beat_lines[line][65] != (line % block_beats == block_beats - 1))
        stream_clean = 0;
    for (int line = 0; line < word_count; line++)
      if (stream_clean && word_lines[line][32] != (line % tile_words == tile_words - 1))
        abort_run($sformatf("case %s: expected word %0d has the wrong last flag", name, line));
    if (stream_clean)
      $display("case %s: %0d configuration writes, %0d beats, %0d words, aligned stream", name, config_count,
               beat_count, word_count);
    else
      $display("case %s: %0d configuration writes, %0d beats, %0d words, stream with alignment faults", name,
               config_count, beat_count, word_count);
  endtask

  // stream set-up
  task automatic stream_once();
    beat_next = 0;
    beat_stop = beat_count;
    expect_index = 0;
    expect_stop = word_count;
  endtask

  task automatic stream_endless();
    if (!stream_clean)
      abort_run("the endless stream needs an aligned case");
    beat_next = 0;
    beat_stop = endless;
    expect_index = 0;
    expect_stop = endless;
  endtask

  // The first reset of every run. Two-state simulation starts the reset synchronizers at zero (or at random),
  // and an asynchronous reset that is already low makes no edge, so registers on a stopped gated clock would keep
  // their start value. The clocks therefore run for three pclk periods first, which brings every synchronizer out
  // of its start state.
  task automatic first_reset();
    #(3.0 * pclk_period + (next_main() % 20000) / 1000.0);
    assert_resets(1, 1);
    #(150.0 + (next_main() % 100000) / 1000.0);
    if (next_main() % 2) begin
      release_resets(0, 1);
      #(next_main() % 50000 / 1000.0);
      release_resets(1, 0);
    end else begin
      release_resets(1, 0);
      #(next_main() % 50000 / 1000.0);
      release_resets(0, 1);
    end
    apb_expect(addr_exposure, 32'h01000400, "first access after reset", 1);
    check_reset_values();
  endtask

  task automatic final_status(input bit input_error);
    expect_status(1, input_error, "at the end of the stream");
    stop_run();
    wait_idle("the run bit cleared at the end");
    expect_status(0, input_error, "once idle");
    if (input_error) begin
      apb_write(addr_status, 32'h00000001);
      expect_status(0, 1, "after writing 1 to BUSY only");
      apb_write(addr_status, 32'h00000002);
      expect_status(0, 0, "after clearing INPUT_ERROR");
    end
  endtask

  // a case streamed at full rate (or with random stalls); further passes of a one-tile case go behind stalls
  task automatic run_case(input bit stalls, input bit figure, input int passes = 1);
    if (stalls)
      random_pattern = 1;
    load_config();
    if (passes > 1)
      stream_endless();
    else
      stream_once();
    beat_stop = passes * beat_count;
    expect_stop = passes * word_count;
    start_run();
    check_registers(1);
    wait_words(word_count, "the case stream");

    // a slow output keeps the fifo full, then random stalls on both streams
    if (passes > 2) begin
      ready_percent = 5;
      wait_words(2 * word_count, "the case stream with a slow output");
      ready_percent = 100;
    end
    random_pattern = passes > 1 || stalls;
    wait_words(passes * word_count, "the case stream with stalls");
    check_no_more_words(2000);
    if (figure)
      report_rate();
    random_pattern = 0;
    valid_percent = 100;
    ready_percent = 100;
    final_status(!stream_clean);
  endtask

  task automatic report_rate();
    int first = word_count / 4;
    int last = (3 * word_count) / 4;
    int span = word_cycle[last] - word_cycle[first];
    real rate = real'(span) / real'(last - first);
    if (span == 16 * (last - first) || span == 24 * (last - first))
      $display("FIGURE cycles_per_pixel %0d", span / (last - first));
    else
      $display("FIGURE cycles_per_pixel %0.3f", rate);
    assert (span == 16 * (last - first) || span == 24 * (last - first))
    else fail($sformatf("sustained rate is %0.3f cycles per word over words %0d to %0d, not 16 %s", rate, first, last,
                        "(or 24 with two solver multipliers)"));
    for (int index = first; index < last; index++)
      if (word_cycle[index + 1] - word_cycle[index] != span / (last - first)) begin
        fail($sformatf("word %0d left %0d cycles after word %0d, not every %0d cycles", index + 1,
                       word_cycle[index + 1] - word_cycle[index], index, span / (last - first)));
        break;
      end
  endtask

  // a core reset in mid-stream, then the configuration again and two correct tiles
  task automatic resume_after_core_reset(input string where);
    bit input_error = predicted_input_error;
    load_config();
    start_run();
    wait_words_after_reset(2 * tile_words, where);
    expect_status(1, input_error, where);
    if (input_error) begin
      apb_write(addr_status, 32'h00000002);
      expect_status(1, 0, {where, ", after clearing INPUT_ERROR"});
    end
  endtask

  // rst_n alone over every cycle of a transfer; each reset is followed by an access at once
  task automatic sweep_core_reset(input bit write);
    int points = int'(240.0 / clk_half);
    for (int point = 0; point < points; point++) begin
      real offset = point * clk_half + (next_main() % 1000) / 1000.0;
      logic [31:0] value = 32'h00001000 + point;
      logic [31:0] previous = 32'h0a000b00 + point;
      if (!write) begin
        apb_write(addr_exposure, previous);
        apb_read(12'h048);
      end
      fork
        begin
          if (write) begin
            apb_transfer(addr_det_min, 1, value);
            if (last_result == result_ok && (last_class == class_normal || last_class == class_early))
              model_write(addr_det_min, value);
          end else begin
            apb_transfer(addr_exposure, 0, 0);
            if (last_result == result_ok)
              check_swept_read(last_class == class_early ? 32'h01000400 : previous,
                               "of EXPOSURE_RATIO across a core reset");
          end
        end
        begin
          #(offset);
          reset_pulse(1, 0, reset_minimum);
          if (!apb_busy)
            apb_read(write ? addr_det_min : addr_exposure, 0, 1);
        end
      join
      apb_read(write ? addr_det_min : addr_exposure);
      if (write) begin
        apb_write(addr_det_min, 32'h00002000 + point);
        apb_read(addr_det_min);
      end
    end
  endtask

  task automatic check_swept_read(input logic [31:0] expected, input string where);
    assert (last_data == expected)
    else fail($sformatf("read %s (reset %0d edges after the access phase began): expected 0x%08h, seen 0x%08h", where,
                        rst_n_fall_edge - last_access_edge, expected, last_data));
  endtask

  // runs

  task automatic run_workload();
    load_case("workload");
    first_reset();
    run_case(0, 1);
  endtask

  task automatic run_backpressure();
    load_case("workload");
    first_reset();
    run_case(1, 0);
  endtask

  // the tile at the full rate, then again behind a slow output, then with random stalls on both streams
  task automatic run_plain(input string name);
    load_case(name);
    first_reset();
    run_case(0, 0, 3);
  endtask

  // a further case in the same run, after the last one has ended and the engine is idle
  task automatic run_next_case(input string name);
    int first = words_taken;
    load_case(name);
    load_config();
    stream_once();
    start_run();
    check_registers(1);
    wait_words(first + word_count, {"the stream of case ", name});
    check_no_more_words(2000);
    final_status(!stream_clean);
  endtask

  // the steps case, then constants whose cofactors lie at the edge of their cut
  task automatic run_steps();
    run_plain("steps");
    run_next_case("cofactor");
  endtask

  // single beat faults of every kind; each costs its own tile (and the next, where tlast of beat 511 is missing)
  task automatic run_alignment();
    int tile = 2;
    int kinds [14] = '{fault_tuser, fault_tuser, fault_tuser, fault_tuser, fault_tuser, fault_add_last,
                       fault_add_last, fault_add_last, fault_drop_last, fault_drop_last, fault_omit, fault_omit,
                       fault_omit, fault_omit};
    int places [14] = '{100, 0, 255, 300, 511, 100, 0, 400, 255, 511, 50, 356, 255, 511};
    load_case("workload");
    first_reset();
    load_config();
    stream_endless();
    for (int fault = 0; fault < 14; fault++) begin
      beat_fault[tile * tile_beats + places[fault]] = 3'(kinds[fault]);
      tile_lost[tile] = 1;
      if (places[fault] == 511 && (kinds[fault] == fault_drop_last || kinds[fault] == fault_omit))
        tile_lost[tile + 1] = 1;
      tile += 5;
    end
    beat_stop = tile * tile_beats;
    expect_stop = tile * tile_words;
    start_run();
    tile = 2;
    for (int fault = 0; fault < 14; fault++) begin
      int good = 0;
      for (int index = 0; index <= tile + 2; index++)
        good += tile_lost[index] ? 0 : 1;
      wait_words(good * tile_words, $sformatf("the stream after fault %0d", fault));
      expect_status(1, 1, $sformatf("after beat fault %0d (kind %0d at beat %0d of a tile)", fault, kinds[fault],
                                    places[fault]));
      apb_write(addr_status, 32'h00000002);
      expect_status(1, 0, "after clearing INPUT_ERROR");
      tile += 5;
    end
    begin
      int good = 0;
      for (int index = 0; index < tile; index++)
        good += tile_lost[index] ? 0 : 1;
      wait_words(good * tile_words, "the end of the faulted stream");
    end
    check_no_more_words(3000);
    final_loop_status(0);
  endtask

  task automatic run_core_reset();
    load_case("workload");
    first_reset();
    load_config();
    stream_endless();
    start_run();

    // core reset in mid-stream with a read in flight
    wait_words(64 + pick(0, 120), "the stream before a core reset");
    fork
      apb_transfer(addr_status, 0, 0);
      begin
        #(pick(0, 160));
        reset_pulse(1, 0, reset_minimum + pick(0, 300));
        if (!apb_busy)
          apb_expect(addr_exposure, 32'h01000400, "first access after a core reset", 1);
      end
    join
    resume_after_core_reset("two tiles after a core reset in mid-stream");

    // core reset at beat 100 of a long block
    wait (beat_next % tile_beats == block_beats + 90);
    wait (beat_next % tile_beats == block_beats + 100);
    #(clk_half / 2.0);
    reset_pulse(1, 0, reset_minimum + pick(0, 100));
    apb_expect(addr_exposure, 32'h01000400, "first access after a core reset at beat 100 of a long block", 1);
    if (reset_beat % tile_beats != block_beats + 100)
      fail($sformatf("the bench reset the core at beat %0d of a tile, not at beat 100 of its long block",
                     reset_beat % tile_beats));
    resume_after_core_reset("two tiles after a core reset at beat 100 of a long block");

    // rst_n alone in each handshake phase while idle, then an access
    stop_run();
    wait_idle("the run bit cleared for the sweep");
    sweep_core_reset(1);
    sweep_core_reset(0);
    resume_after_core_reset("two tiles after the core reset sweep");
    final_loop_status(0);
  endtask

  task automatic final_loop_status(input bit input_error);
    expect_status(1, input_error, "at the end");
    stop_run();
    wait_idle("the run bit cleared at the end");
  endtask

  task automatic run_apb_reset();
    logic [31:0] saved_config [8];
    int saved_cos [8];
    int saved_sin [8];
    int points = int'(240.0 / clk_half);
    load_case("workload");
    first_reset();
    load_config();
    stream_endless();
    start_run();

    // presetn alone in mid-stream with a read in flight; the core side goes on
    wait_words(64 + pick(0, 120), "the stream before an apb reset");
    apb_read(addr_exposure, 1);
    fork
      apb_transfer(addr_status, 0, 0);
      begin
        #(pick(0, 160));
        reset_pulse(0, 1, reset_minimum + pick(0, 300));
        apb_expect(addr_ctrl, 32'h00000001, "first access after an apb reset", 1);
      end
    join

    // presetn alone in each handshake phase of a CTRL write and of a read while running
    for (int point = 0; point < 2 * points; point++) begin
      real offset = (point / 2) * clk_half + (next_main() % 1000) / 1000.0;
      apb_read(addr_exposure, 1);
      fork
        begin
          if (point % 2)
            apb_transfer(addr_ctrl, 1, 32'h00000001);
          else
            apb_transfer(addr_ctrl, 0, 0);
          if (last_result == result_ok)
            assert (point % 2 || last_data == 32'h00000001)
            else fail($sformatf("read of CTRL during an apb reset sweep: seen 0x%08h", last_data));
        end
        begin
          #(offset);
          reset_pulse(0, 1, reset_minimum);
          apb_expect(addr_ctrl, 32'h00000001, "first access after an apb reset, no stray write to CTRL", 1);
        end
      join
    end
    wait_words(words_taken + 64, "the stream after the apb reset sweep");

    // presetn alone during configuration and step writes while idle: a write the core took stands
    stop_run();
    wait_idle("the run bit cleared for the idle sweep");
    for (int index = 2; index < 8; index++)
      saved_config[index] = config_value[index];
    for (int k = 0; k < 8; k++) begin
      saved_cos[k] = step_cos[k];
      saved_sin[k] = step_sin[k];
    end
    for (int point = 0; point < 2 * points; point++) begin
      real offset = (point / 2) * clk_half + (next_main() % 1000) / 1000.0;
      bit step = point % 2;
      int k = (point / 2) % 8;
      logic [11:0] address = step ? 12'(12'h040 + 8 * k) : addr_det_min;
      logic [31:0] previous = step ? 32'(step_cos[k]) : config_value[7];
      logic [31:0] written = step ? 32'(-(step_cos[k] / 2) - 1) : 32'h00003000 + point;
      bit done;
      bit taken_before_capture;
      fork
        apb_transfer(address, 1, written);
        begin
          #(offset);
          reset_pulse(0, 1, reset_minimum);
        end
      join
      done = last_result != result_aborted;
      taken_before_capture = !done && (last_access_edge < 0 || presetn_fall_edge < last_access_edge);
      if (done) begin
        assert (last_result == result_ok)
        else fail($sformatf("idle write to 0x%03h ended with apb_pslverr", address));
      end
      wait_idle("an apb reset during a write");
      apb_transfer(address, 0, 0);
      if (last_result == result_ok) begin
        logic [31:0] seen = step ? 32'(clamp_step(last_data)) : last_data;
        if (done) begin
          assert (seen == written)
          else fail($sformatf("write to 0x%03h completed before an apb reset but reads 0x%08h, not 0x%08h", address,
                              last_data, written));
        end else if (taken_before_capture) begin
          assert (seen == previous)
          else fail($sformatf("write to 0x%03h cut by an apb reset before its access phase took effect: %s",
                              address, $sformatf("0x%08h, was 0x%08h", last_data, previous)));
        end else begin
          assert (seen == previous || seen == written)
          else fail($sformatf("write to 0x%03h cut by an apb reset reads 0x%08h, neither 0x%08h nor 0x%08h", address,
                              last_data, previous, written));
        end
        model_write(address, last_data);
        if (last_data != 32'(int'($signed(last_data[15:0]))) && step)
          fail($sformatf("STEP_COS[%0d] reads 0x%08h, which is not sign-extended", k, last_data));
      end else begin
        fail($sformatf("read of 0x%03h after an apb reset ended with apb_pslverr", address));
      end
      if (step) begin
        apb_read(12'(12'h080 + 16 * k));
        apb_read(12'(12'h084 + 16 * k));
      end
    end

    // restore the configuration, then accesses whose setup phase is the first pclk edge after presetn rises
    for (int index = 2; index < 8; index++)
      if (config_value[index] != saved_config[index])
        apb_write(12'(4 * index), saved_config[index]);
    for (int k = 0; k < 8; k++)
      if (step_cos[k] != saved_cos[k])
        apb_write(12'(12'h040 + 8 * k), saved_cos[k]);
    check_registers();
    for (int trial = 0; trial < 6; trial++) begin
      @(negedge pclk);
      #(pick(1000, 18000) / 1000.0);
      reset_pulse(0, 1, reset_minimum + pick(0, 40));
      if (trial % 2) begin
        apb_expect(addr_ctrl, 32'h00000000, "setup phase on the first pclk edge after presetn rises", 1);
      end else begin
        apb_write(addr_threshold, config_value[6] ^ 32'h00000101, 0, 1);
        apb_read(addr_threshold);
      end
    end
    apb_write(addr_threshold, saved_config[6]);

    // a step write cut by presetn, then RUN at once: accepted, and the stream resumes
    fork
      apb_transfer(12'h058, 1, saved_cos[3]);
      begin
        @(negedge pclk);
        @(negedge pclk);
        @(negedge pclk);
        #(3.0);
        reset_pulse(0, 1, reset_minimum);
        start_run(1);
      end
    join
    wait_words(words_taken + 2 * tile_words, "the stream after the apb reset tests");
    check_registers(1);
    final_loop_status(0);
    check_test_mode();
  endtask

  // Test mode bypasses both reset synchronizers, so an access that waits for the bridge to leave reset ends two pclk
  // edges sooner (the phase of the clk side moves it by one at most), and the pass-through refills two cycles
  // earlier after a core reset.
  task automatic check_test_mode();
    int fastest [2] = '{1000, 1000};
    int slowest [2] = '{0, 0};
    for (int trial = 0; trial < 8; trial++) begin
      int mode = trial / 4;
      int latency;
      repeat (4) @(negedge pclk);
      settle();
      test_mode = mode[0];
      repeat (4) @(negedge pclk);
      #(pick(1000, 18000) / 1000.0);
      reset_pulse(0, 1, reset_minimum);
      latency = pclk_count;
      apb_expect(addr_ctrl, 32'h00000000, mode ? "first access after presetn in test mode"
                                                 : "first access after presetn", 1);
      latency = apb_seen_edge - latency;
      fastest[mode] = latency < fastest[mode] ? latency : fastest[mode];
      slowest[mode] = latency > slowest[mode] ? latency : slowest[mode];
    end
    $display("first access after presetn: %0d to %0d pclk edges, %0d to %0d in test mode", fastest[0], slowest[0],
             fastest[1], slowest[1]);
    assert (slowest[1] < fastest[0])
    else fail($sformatf("the first access after presetn takes up to %0d pclk edges in test mode and from %0d %s",
                        slowest[1], fastest[0], "without it, so test mode does not bypass the synchronizer"));
    #(pick(0, 30));
    reset_pulse(1, 0, reset_minimum);
    apb_expect(addr_exposure, 32'h01000400, "first access after a core reset in test mode", 1);
    repeat (10) @(negedge clk);
    settle();
    test_mode = 0;
  endtask

  task automatic run_reset_min();
    int points = int'(240.0 / clk_half);
    load_case("workload");

    // both resets together, at the minimum length, from the start state (random with +verilator+rand+reset+2)
    #(3.0 * pclk_period + pick(0, 200000) / 1000.0);
    reset_pulse(1, 1, reset_minimum);
    apb_expect(addr_exposure, 32'h01000400, "first access after both resets from the start state", 1);
    check_reset_values();

    // both resets over every cycle of a transfer
    for (int point = 0; point < 2 * points; point++) begin
      real offset = (point / 2) * clk_half + (next_main() % 1000) / 1000.0;
      bit write = point % 2;
      logic [31:0] previous = 32'h00000100 + point;
      if (!write)
        apb_write(addr_threshold, previous);
      fork
        begin
          if (write) begin
            apb_transfer(addr_threshold, 1, 32'h0000a000 + point);
          end else begin
            apb_transfer(addr_threshold, 0, 0);
            if (last_result == result_ok)
              check_swept_read(previous, "of THRESHOLD before both resets");
          end
        end
        begin
          #(offset);
          reset_pulse(1, 1, reset_minimum);
          apb_expect(addr_threshold, 32'h00000000, "first access after both resets", 1);
        end
      join
      apb_write(addr_threshold, 32'h00000200 + point);
      apb_read(addr_threshold);
    end

    // both resets in mid-stream at random points, each followed by the configuration and two correct tiles
    check_registers();
    load_config();
    stream_endless();
    start_run();
    for (int trial = 0; trial < 2; trial++) begin
      wait_words(words_taken + pick(20, 150), "the stream before both resets");
      fork
        if (trial == 1)
          apb_transfer(addr_status, 0, 0);
        begin
          #(pick(0, 200));
          reset_pulse(1, 1, reset_minimum);
          if (!apb_busy)
            apb_expect(addr_exposure, 32'h01000400, "first access after both resets in mid-stream", 1);
        end
      join
      resume_after_core_reset("two tiles after both resets in mid-stream");
    end
    final_loop_status(0);
  endtask

  task automatic run_busy();
    logic [31:0] table_word;
    load_case("workload");
    first_reset();

    // field masks, clamps, read-only and undecoded addresses while idle
    for (int index = 2; index < 8; index++) begin
      apb_write(12'(4 * index), 32'hffffffff);
      apb_read(12'(4 * index));
      apb_write(12'(4 * index), 32'h00000000);
      apb_read(12'(4 * index));
      apb_write(12'(4 * index), 32'h5a5a5a5a ^ (32'h01010101 * index));
      apb_read(12'(4 * index));
    end
    foreach (clamp_values[value]) begin
      apb_write(12'h040, clamp_values[value]);
      apb_read(12'h040);
      apb_read(12'h080);
      apb_read(12'h084);
      apb_write(12'h05c, clamp_values[value] ^ 32'h00001234);
      apb_read(12'h05c);
      apb_read(12'h0b4);
      apb_read(12'h0b8);
    end
    apb_write(12'h0a0, 32'h12345678);
    assert (last_result == result_ok)
    else fail("write to the read-only STEP_CC[2] ended with apb_pslverr");
    apb_read(12'h0a0);
    foreach (undecoded[index]) begin
      apb_write(undecoded[index], 32'hffffffff);
      apb_read(undecoded[index]);
    end
    apb_write(12'h01b, 32'h000000a5);
    apb_read(addr_threshold);
    apb_read(12'h00a);
    apb_write(addr_ctrl, 32'hfffffffe);
    apb_expect(addr_ctrl, 0, "CTRL after writing ones to its unused bits");
    check_registers();

    // a core reset while idle brings every register back
    #(pick(0, 30));
    reset_pulse(1, 0, reset_minimum + pick(0, 200));
    apb_expect(addr_exposure, 32'h01000400, "first access after a core reset while idle", 1);
    check_reset_values();

    // tables and configuration, read back while idle
    load_config();
    check_tables();
    check_registers();
    apb_read(12'h803);

    // writes while running are refused and change nothing
    stream_once();
    start_run();
    wait_words(10, "the stream before the busy writes");
    expect_status(1, 0, "while running");
    for (int index = 2; index < 8; index++) begin
      apb_write(12'(4 * index), ~config_value[index], 1);
      apb_read(12'(4 * index), 1);
    end
    for (int k = 0; k < 8; k++) begin
      apb_write(12'(12'h040 + 8 * k), 32'(-step_cos[k] / 3), 1);
      apb_write(12'(12'h044 + 8 * k), 32'(-step_sin[k] / 3), 1);
    end
    apb_write(12'h814, 32'h12345678, 1);
    apb_read(12'h814, 1);
    apb_write(12'hf20, 32'h87654321, 1);
    apb_read(12'hf20, 1);
    apb_write(addr_ctrl, 32'h00000001, 1);
    check_registers(1);

    // each kind of write one cycle after the run bit clears
    for (int kind = 0; kind < 3; kind++) begin
      logic [11:0] address = kind == 0 ? addr_threshold : kind == 1 ? 12'h064 : 12'hc44;
      logic [31:0] data = kind == 0 ? config_value[6] ^ 32'h00000f0f
                        : kind == 1 ? 32'(-step_sin[4] / 2 + 7) : ~table_value[1][17];
      wait_words(70 * (kind + 1), "the stream before a stop");
      stop_run();
      apb_write(address, data, 1);
      wait_idle("the run bit cleared");
      apb_read(address);
      if (kind == 1) begin
        apb_read(12'h0c4);
        apb_read(12'h0c8);
      end
      if (kind == 2)
        apb_read(12'h814);
      repeat (40) @(negedge pclk);
      start_run();
    end
    wait_words(word_count, "the stream after the stops");
    check_no_more_words(2000);
    final_status(0);
    check_tables();
  endtask

  task automatic run_resync();
    load_case("resync");
    first_reset();
    run_case(0, 0);
    if (stream_clean)
      fail("the resync case has no alignment fault");
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_half = clk_period / 2.0;
    random_main = xorshift(seed * 32'h2545f491 + 1);
    random_input = xorshift(seed * 32'h9e3779b9 + 2);
    random_output = xorshift(seed * 32'h85ebca6b + 3);
    random_raw = xorshift(seed * 32'hc2b2ae35 + 4);
    for (int warm = 0; warm < 8; warm++)
      void'(next_main());
    clk_phase = (next_main() % 10000) / 10000.0 * clk_period;
    pclk_phase = (next_main() % 20000) / 1000.0;
    model_reset();
    for (int index = 0; index < fault_beats; index++)
      beat_fault[index] = fault_none;
    for (int index = 0; index < fault_beats / tile_beats; index++)
      tile_lost[index] = 0;
    fork
      clk_process();
      pclk_process();
    join_none
    $display("run %s, seed %0d, clk %0.3f ns from %0.3f ns, pclk %0.3f ns from %0.3f ns", test_name, seed, clk_period,
             clk_phase, pclk_period, pclk_phase);
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "extremes": run_plain("extremes");
      "threshold": run_plain("threshold");
      "steps": run_steps();
      "resync": run_resync();
      "alignment": run_alignment();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "reset_min": run_reset_min();
      "busy": run_busy();
      default: abort_run($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

  initial begin
    #(watchdog_ns);
    abort_run($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
  end

endmodule
