// ============================================================================
// bmx_tb.sv : self-checking top-level testbench of bmx
// ============================================================================

`timescale 1ns/1ps

module bmx_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] CTRL       = 12'h004;
  localparam logic [11:0] CMD        = 12'h008;
  localparam logic [11:0] STATUS     = 12'h00C;
  localparam logic [11:0] FLAGS      = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] NTERMS     = 12'h018;
  localparam logic [11:0] SHIFT      = 12'h01C;
  localparam logic [11:0] PIVOT      = 12'h020;
  localparam logic [11:0] BIN_CFG    = 12'h024;
  localparam logic [11:0] REF_PHASE  = 12'h028;
  localparam logic [11:0] SET_COUNT0 = 12'h02C;
  localparam logic [11:0] SET_COUNT1 = 12'h030;
  localparam logic [11:0] BIN_VALID0 = 12'h034;
  localparam logic [11:0] BIN_VALID1 = 12'h038;
  localparam logic [11:0] TERM0      = 12'h040;
  localparam logic [11:0] COEF       = 12'h100;
  localparam logic [11:0] BINS       = 12'h200;
  localparam logic [11:0] WINDOW     = 12'h600;

  localparam logic [31:0] ID_VALUE = 32'h424D_5801;

  localparam int FREE  = 0;
  localparam int ACCUM = 1;
  localparam int FULL  = 2;
  localparam int SOLVE = 3;
  localparam int HELD  = 4;

  localparam int ATAN [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        apb_pclk;
  logic        apb_presetn;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [7:0]  scan_out;

  bmx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run settings and reporting
  // ==========================================================================

  string       test_name;
  string       step_name;
  int          seed;
  real         clk_period;
  real         clk_high;
  real         apb_period;
  real         apb_phase;
  real         reset_min;
  real         drive_delay;
  real         watchdog_us;
  int          errors;
  int          checks;
  int unsigned rng;

  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("ERROR %0.2f ns [%s/%s] %s", $realtime, test_name, step_name, text);
  endfunction

  function automatic void check(bit good, string text);
    checks++;
    if (!good)
      fail(text);
  endfunction

  function automatic int unsigned random_word();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks and edge timing
  // ==========================================================================

  longint cycle;
  longint apb_cycle;
  realtime last_clk_edge;

  always @(posedge apb_pclk)
    apb_cycle <= apb_cycle + 1;

  // Reset edges are moved off clock edges, so that every expectation below
  // has one order of events.
  function automatic bit near_edge(real t);
    real half;
    real rest;
    rest = (t - clk_period / 2.0) - clk_period * $floor((t - clk_period / 2.0) / clk_period);
    if (rest < 0.2 || rest > clk_period - 0.2 || (rest > clk_high - 0.2 && rest < clk_high + 0.2))
      return 1;
    half = apb_period / 2.0;
    rest = (t - apb_phase) - half * $floor((t - apb_phase) / half);
    return rest < 0.2 || rest > half - 0.2;
  endfunction

  task automatic off_edges();
    while (near_edge($realtime))
      #0.25;
  endtask

  task automatic wait_ns(real length);
    #(length);
    off_edges();
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  typedef struct packed {
    logic [4:0]        k;
    logic [15:0][10:0] term;
    logic [27:0]       shift;
    logic [3:0]        bin_shift;
    logic [15:0]       ref_phase;
  } config_t;

  function automatic void cordic(logic [15:0] in_i, logic [15:0] in_q, output int magnitude, output int angle);
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint y_next;
    longint m;
    x = 4 * longint'($signed(in_i));
    y = 4 * longint'($signed(in_q));
    z = 0;
    if ($signed(in_i) < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + ATAN[i];
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - ATAN[i];
      end
      x = x_next;
      y = y_next;
    end
    angle = int'(z & 65535);
    m = (x * 39797) >>> 18;
    if (m > 65535)
      m = 65535;
    magnitude = int'(m);
  endfunction

  function automatic int sat12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic int round12(logic [15:0] value);
    return sat12((int'($signed(value)) + 8) >>> 4);
  endfunction

  function automatic int round_shift(int value, int amount);
    if (amount == 0)
      return value;
    return (value + (1 << (amount - 1))) >>> amount;
  endfunction

  function automatic int sum_count(int k);
    return k * (k + 3) / 2;
  endfunction

  // Cycles per sample on two lanes
  localparam int LANES = 2;

  function automatic int cycles_idle(int k);
    int n;
    n = (sum_count(k) + LANES - 1) / LANES;
    return n < 3 ? 3 : n;
  endfunction

  function automatic int cycles_busy(int k);
    return (4 * cycles_idle(k) + 2) / 3;
  endfunction

  function automatic real cycles_busy_average(int k);
    return 4.0 * real'(cycles_idle(k)) / 3.0;
  endfunction

  // ==========================================================================
  // Register shadow
  // ==========================================================================

  logic [31:0] shadow [32];
  logic [31:0] rw_mask [32];

  function automatic logic [10:0] term_reset(int t);
    return 11'((t / 4) << 8 | (t % 4) << 4 | (t % 4));
  endfunction

  function automatic void reset_shadow();
    for (int i = 0; i < 32; i++) begin
      shadow[i] = 0;
      rw_mask[i] = 0;
    end
    rw_mask[CTRL >> 2]       = 32'h11;
    rw_mask[IRQ_ENABLE >> 2] = 32'h1F;
    rw_mask[NTERMS >> 2]     = 32'h1F;
    rw_mask[SHIFT >> 2]      = 32'h0FFF_FFFF;
    rw_mask[PIVOT >> 2]      = 32'h1F;
    rw_mask[BIN_CFG >> 2]    = 32'hF;
    rw_mask[REF_PHASE >> 2]  = 32'hFFFF;
    shadow[NTERMS >> 2]      = 16;
    shadow[SHIFT >> 2]       = 32'h0BBB_BBBB;
    shadow[PIVOT >> 2]       = 16;
    shadow[BIN_CFG >> 2]     = 9;
    for (int t = 0; t < 16; t++) begin
      rw_mask[16 + t] = 32'h777;
      shadow[16 + t] = 32'(term_reset(t));
    end
  endfunction

  function automatic config_t shadow_config();
    config_t c;
    c.k = shadow[NTERMS >> 2][4:0];
    for (int t = 0; t < 16; t++)
      c.term[t] = shadow[16 + t][10:0];
    c.shift = shadow[SHIFT >> 2][27:0];
    c.bin_shift = shadow[BIN_CFG >> 2][3:0];
    c.ref_phase = shadow[REF_PHASE >> 2][15:0];
    return c;
  endfunction

  // ==========================================================================
  // Stream model: accepted samples, records and their sums
  // ==========================================================================

  logic [63:0] samples [$];
  int          sample_bin [$];
  int          sample_ymag [$];
  int          sample_phase [$];
  int          record_first [$];
  int          record_length [$];
  config_t     record_config [$];
  bit          in_record;
  bit          discarding;
  int          binner_from;
  longint      sum_re [152];
  longint      sum_im [152];
  longint      bin_word [192];
  bit          bin_valid [64];

  function automatic void model_take(logic [64:0] beat);
    config_t c;
    int      mag_x;
    int      ang_x;
    int      mag_y;
    int      ang_y;
    int      bin;
    int      difference;
    int      last;
    if (discarding) begin
      if (beat[64])
        discarding = 0;
      return;
    end
    if (!in_record) begin
      record_first.push_back(samples.size());
      record_length.push_back(0);
      record_config.push_back(shadow_config());
      in_record = 1;
    end
    last = record_config.size() - 1;
    c = record_config[last];
    samples.push_back(beat[63:0]);
    cordic(beat[15:0], beat[31:16], mag_x, ang_x);
    cordic(beat[47:32], beat[63:48], mag_y, ang_y);
    bin = mag_x >> c.bin_shift;
    if (bin > 63)
      bin = 63;
    difference = (ang_y - ang_x - int'(c.ref_phase)) & 65535;
    if (difference >= 32768)
      difference -= 65536;
    sample_bin.push_back(bin);
    sample_ymag.push_back(mag_y);
    sample_phase.push_back(difference);
    record_length[last] = record_length[last] + 1;
    if (beat[64] || record_length[last] == 32768) begin
      in_record = 0;
      discarding = !beat[64];
    end
  endfunction

  // A record cut by a core reset keeps a negative length.
  function automatic void model_core_reset();
    if (in_record)
      record_length[record_length.size() - 1] = -1;
    in_record = 0;
    discarding = 0;
    binner_from = samples.size();
    reset_shadow();
  endfunction

  function automatic void model_sums(int record);
    config_t c;
    int      first;
    int      n;
    int      k;
    int      u;
    int      x_i [];
    int      x_q [];
    int      envelope [];
    int      y_i [];
    int      y_q [];
    int      p_i [16];
    int      p_q [16];
    int      magnitude;
    int      angle;
    c = record_config[record];
    first = record_first[record];
    n = record_length[record];
    k = int'(c.k);
    x_i = new[n];
    x_q = new[n];
    envelope = new[n];
    y_i = new[n];
    y_q = new[n];
    for (int s = 0; s < n; s++) begin
      x_i[s] = round12(samples[first + s][15:0]);
      x_q[s] = round12(samples[first + s][31:16]);
      y_i[s] = round12(samples[first + s][47:32]);
      y_q[s] = round12(samples[first + s][63:48]);
      cordic(samples[first + s][15:0], samples[first + s][31:16], magnitude, angle);
      envelope[s] = (magnitude + 8) >> 4;
      if (envelope[s] > 4095)
        envelope[s] = 4095;
    end
    for (u = 0; u < 152; u++) begin
      sum_re[u] = 0;
      sum_im[u] = 0;
    end
    for (int s = 0; s < n; s++) begin
      for (int t = 0; t < k; t++) begin
        int m;
        int e;
        int order;
        int a_i;
        int a_q;
        int env;
        m = int'(c.term[t][2:0]);
        e = int'(c.term[t][6:4]);
        order = int'(c.term[t][10:8]) + 1;
        a_i = s >= m ? x_i[s - m] : 0;
        a_q = s >= m ? x_q[s - m] : 0;
        env = s >= e ? envelope[s - e] : 0;
        for (int step = 1; step < order; step++) begin
          int amount;
          amount = int'((c.shift >> (4 * (step - 1))) & 28'hF);
          a_i = sat12(round_shift(a_i * env, amount));
          a_q = sat12(round_shift(a_q * env, amount));
        end
        p_i[t] = a_i;
        p_q[t] = a_q;
      end
      u = 0;
      for (int i = 0; i < k; i++) begin
        for (int j = i; j < k; j++) begin
          sum_re[u] += longint'(p_i[i]) * p_i[j] + longint'(p_q[i]) * p_q[j];
          sum_im[u] += longint'(p_i[i]) * p_q[j] - longint'(p_q[i]) * p_i[j];
          u++;
        end
        sum_re[u] += longint'(p_i[i]) * y_i[s] + longint'(p_q[i]) * y_q[s];
        sum_im[u] += longint'(p_i[i]) * y_q[s] - longint'(p_q[i]) * y_i[s];
        u++;
      end
    end
  endfunction

  function automatic longint saturate(longint value, longint low, longint high);
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic void model_bins(int from, int to);
    for (int a = 0; a < 192; a++)
      bin_word[a] = 0;
    for (int b = 0; b < 64; b++)
      bin_valid[b] = 0;
    for (int s = from; s < to; s++) begin
      int b;
      b = sample_bin[s];
      if (!bin_valid[b]) begin
        bin_valid[b] = 1;
        bin_word[b] = 0;
        bin_word[64 + b] = 0;
        bin_word[128 + b] = 0;
      end
      bin_word[b] = saturate(bin_word[b] + 1, 0, 64'hFFFF_FFFF);
      bin_word[64 + b] = saturate(bin_word[64 + b] + sample_ymag[s], 0, 64'hFFFF_FFFF);
      bin_word[128 + b] = saturate(bin_word[128 + b] + sample_phase[s], -64'sh8000_0000, 64'sh7FFF_FFFF);
    end
  endfunction

  function automatic logic [31:0] bin_expected(int a);
    return bin_valid[a % 64] ? bin_word[a][31:0] : 32'h0;
  endfunction

  // True when word a equals its total over the samples f..n-1, for a first
  // sample f from first_low to first_high and an end n from last_low to
  // last_high. A bin with no sample in that span reads as zero.
  function automatic bit bin_total_match(int a, logic [31:0] value, int first_low, int first_high,
                                         int last_low, int last_high);
    longint word;
    bit     valid;
    int     b;
    b = a % 64;
    for (int f = first_low; f <= first_high; f++) begin
      word = 0;
      valid = 0;
      for (int n = f; n <= last_high; n++) begin
        if (n >= last_low && (valid ? word[31:0] : 32'h0) == value)
          return 1;
        if (n < last_high && sample_bin[n] == b) begin
          valid = 1;
          if (a < 64)
            word = saturate(word + 1, 0, 64'hFFFF_FFFF);
          else if (a < 128)
            word = saturate(word + sample_ymag[n], 0, 64'hFFFF_FFFF);
          else
            word = saturate(word + sample_phase[n], -64'sh8000_0000, 64'sh7FFF_FFFF);
        end
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Stream driver and port checks
  // ==========================================================================

  logic [64:0] send_queue [$];
  int          send_next;
  int          send_limit;
  int          gap_percent;
  longint      accept_cycle [$];
  int          accepted;
  int          tready_high;
  int          since_release = 0;
  bit          monitor_on = 0;
  int          response_gain_i;
  int          response_gain_q;
  bit          held_valid = 0;
  logic [64:0] held_beat;
  realtime     rst_fall_time;

  initial begin : stream_driver
    bit handshake;
    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tlast = 0;
    cycle = 0;
    forever begin
      @(negedge clk);
      handshake = s_axis_tvalid && s_axis_tready;
      @(posedge clk);
      cycle++;
      last_clk_edge = $realtime;
      if (handshake && rst_n) begin
        accept_cycle.push_back(cycle);
        accepted++;
        model_take({s_axis_tlast, s_axis_tdata});
        send_next++;
      end
      #(drive_delay);
      if (handshake || !rst_n)
        s_axis_tvalid = 0;
      if (!s_axis_tvalid && rst_n && send_next < send_queue.size() && send_next < send_limit
          && random_range(0, 99) >= gap_percent) begin
        s_axis_tvalid = 1;
        s_axis_tlast = send_queue[send_next][64];
        s_axis_tdata = send_queue[send_next][63:0];
      end
      if (!s_axis_tvalid) begin
        s_axis_tdata = {random_word(), random_word()};
        s_axis_tlast = random_word() % 2 == 1;
      end
    end
  end

  // Stream rules: a beat is held until taken, and tready is low in reset and
  // for two clk cycles after release.
  always @(negedge clk) begin
    if (s_axis_tready)
      tready_high++;
    if (monitor_on) begin
      if (held_valid && rst_n && !(s_axis_tvalid && {s_axis_tlast, s_axis_tdata} == held_beat))
        fail("stream source dropped or changed a beat before it was accepted");
      if (s_axis_tready && !rst_n)
        fail("s_axis_tready high while rst_n is asserted");
      if (s_axis_tready && rst_n && since_release < 3)
        fail($sformatf("s_axis_tready high %0d clk edges after rst_n release", since_release));
      if ($isunknown(s_axis_tready) || $isunknown(irq))
        fail("s_axis_tready or irq unknown");
      if (irq && !rst_n)
        fail("irq high while rst_n is asserted");
    end
    held_valid = s_axis_tvalid && !s_axis_tready && rst_n;
    held_beat = {s_axis_tlast, s_axis_tdata};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      since_release <= 0;
    else if (since_release < 1000)
      since_release <= since_release + 1;
  end

  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    #0.1;
    if (monitor_on && (s_axis_tready || irq))
      fail("s_axis_tready or irq not low at once when rst_n asserts");
  end

  // tready and irq are registers of the core domain.
  always @(s_axis_tready or irq) begin
    if ($realtime != last_clk_edge && $realtime != rst_fall_time && monitor_on)
      fail("s_axis_tready or irq changed away from a clk edge");
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  realtime apb_free_at;
  realtime apb_setup_time;
  bit      apb_locked;
  int      apb_access_cycles;

  // Core reset history
  localparam int NO_RULE    = 0;
  localparam int MUST_ERROR = 1;
  localparam int EITHER     = 2;

  realtime core_fall [$];
  realtime core_rise [$];
  longint  core_rise_cycle [$];
  int      transfer_rule;
  realtime transfer_end_edge;

  always @(negedge rst_n)
    core_fall.push_back($realtime);

  always @(posedge rst_n) begin
    core_rise.push_back($realtime);
    core_rise_cycle.push_back(apb_cycle);
  end

  function automatic bit core_high_at(realtime t);
    realtime fall;
    realtime rise;
    fall = -1.0;
    rise = -1.0;
    foreach (core_fall[i])
      if (core_fall[i] <= t)
        fall = core_fall[i];
    foreach (core_rise[i])
      if (core_rise[i] <= t)
        rise = core_rise[i];
    return fall < 0 || rise > fall;
  endfunction

  // A reset asserted from the setup phase up to the last cycle, or one in
  // force at setup, gives pslverr. A setup in the first two apb_pclk cycles
  // after release may end either way. A reset in the last cycle changes
  // nothing.
  function automatic int reset_rule(realtime setup_edge, longint setup_cycle, realtime end_edge);
    longint rise_cycle;
    foreach (core_fall[i])
      if (core_fall[i] >= setup_edge && core_fall[i] < end_edge - apb_period)
        return MUST_ERROR;
    if (!core_high_at(setup_edge + drive_delay))
      return MUST_ERROR;

    // a release between the edge and the driven setup counts as early
    if (!core_high_at(setup_edge))
      return EITHER;
    rise_cycle = -100;
    foreach (core_rise[i])
      if (core_rise[i] <= setup_edge)
        rise_cycle = core_rise_cycle[i];
    if (setup_cycle - rise_cycle <= 2)
      return EITHER;
    return NO_RULE;
  endfunction

  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  int          request_count = 0;
  int          response_count = 0;
  logic [31:0] response_data;
  bit          response_error;
  bit          response_done;
  int          response_rule;
  realtime     response_end_edge;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit done);
    while (apb_locked)
      @(posedge apb_pclk);
    apb_locked = 1;
    request_write = write;
    request_address = address;
    request_data = data;
    request_count++;
    wait (response_count == request_count);
    read_data = response_data;
    error = response_error;
    done = response_done;
    transfer_rule = response_rule;
    transfer_end_edge = response_end_edge;
    apb_locked = 0;
  endtask

  // One process drives every transfer, so that the transfer code is built once.
  initial begin : apb_master
    bit          seen;
    int          access;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit          error;
    bit          done;
    int          rule;
    realtime     setup_edge;
    longint      setup_cycle;
    realtime     end_edge;
    forever begin
      wait (request_count != response_count);
      write = request_write;
      address = request_address;
      data = request_data;
      done = 0;
      error = 0;
      read_data = 0;
    if ($realtime != apb_free_at) begin
      @(posedge apb_pclk);
      #(drive_delay);
    end
    if (!apb_presetn) begin
      response_done = 0;
      response_error = 0;
      response_data = 0;
      response_rule = NO_RULE;
      response_count = request_count;
      continue;
    end
    apb_setup_time = $realtime;
    setup_edge = $realtime - drive_delay;
    setup_cycle = apb_cycle;
    end_edge = setup_edge;
    rule = NO_RULE;
    apb_psel = 1;
    apb_penable = 0;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? data : random_word();
    @(posedge apb_pclk);
    #(drive_delay);
    seen = 0;
    access = 0;
    if (apb_presetn) begin
      apb_penable = 1;
      while (!seen) begin
        // The response is sampled just ahead of the rising edge, so that a
        // reset that lands late in the cycle is seen as the slave sees it.
        @(negedge apb_pclk);
        #(apb_period / 2.0 - 0.05);
        if (!apb_presetn)
          break;
        if ($isunknown(apb_pready))
          fail("apb_pready unknown in the access phase");
        seen = apb_pready;
        if (seen) begin
          read_data = apb_prdata;
          error = apb_pslverr;
          if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata)))
            fail($sformatf("unknown pslverr or prdata at 0x%03h", address));
        end
        @(posedge apb_pclk);
        access++;
        end_edge = $realtime;
        if (!apb_presetn) begin
          seen = 0;
          break;
        end
        if (access > 4000) begin
          fail($sformatf("APB transfer at 0x%03h has no pready after %0d cycles", address, access));
          break;
        end
      end
      #(drive_delay);
    end
    apb_psel = 0;
    apb_penable = 0;
    apb_paddr = 12'(random_word());
    apb_pwdata = random_word();
    apb_free_at = $realtime;
    apb_access_cycles = access;
    done = seen;
    if (seen) begin
      rule = reset_rule(setup_edge, setup_cycle, end_edge);
      if (rule == MUST_ERROR || (rule == EITHER && error))
        check(access >= 2, $sformatf("transfer at 0x%03h refused in a core reset took %0d access cycles, under two", address, access));
      else
        check(access >= 4, $sformatf("transfer at 0x%03h took %0d access cycles, under four", address, access));
      if (rule == MUST_ERROR)
        check(error, $sformatf("transfer at 0x%03h set up at %0.2f ns should end with pslverr, since the core reset was asserted before its last cycle",
                               address, setup_edge));
      if (error && !write)
        check(read_data == 0, $sformatf("read at 0x%03h with pslverr returned 0x%08h, not zero", address, read_data));
    end
    response_rule = rule;
    response_end_edge = end_edge;
    response_done = done;
    response_error = error;
    response_data = read_data;
    response_count = request_count;
    end
  end

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    int index;
    index = address[11:2];
    if (address < 12'h080 && rw_mask[index] != 0)
      shadow[index] = data & rw_mask[index];
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          done;
    apb_transfer(1, address, data, unused, error, done);
    check(done && !error, $sformatf("write 0x%08h to 0x%03h: done %0d pslverr %0d", data, address, done, error));
    if (done && !error)
      shadow_write(address, data);
  endtask

  task automatic reg_write_error(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          done;
    apb_transfer(1, address, data, unused, error, done);
    check(done && error, $sformatf("write 0x%08h to 0x%03h should end with pslverr", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit done;
    apb_transfer(0, address, 0, data, error, done);
    check(done && !error, $sformatf("read of 0x%03h: done %0d pslverr %0d", address, done, error));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected, mask));
  endtask

  task automatic reg_read_error(input logic [11:0] address, input string what);
    logic [31:0] data;
    bit          error;
    bit          done;
    apb_transfer(0, address, 0, data, error, done);
    check(done && error, $sformatf("%s: read of 0x%03h should end with pslverr", what, address));
  endtask

  bit          trace_status;
  logic [31:0] traced_status;

  task automatic status_read(output logic [31:0] status);
    reg_read(STATUS, status);
    if (trace_status && status != traced_status)
      $display("STATUS %0.1f ns cycle %0d beats %0d: 0x%08h", $realtime, cycle, accepted, status);
    traced_status = status;
  endtask

  function automatic int set_state(logic [31:0] status, int set);
    return set == 0 ? int'(status[2:0]) : int'(status[6:4]);
  endfunction

  // Polls STATUS until (STATUS & mask) == value.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real limit_us, input string what);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    status_read(status);
    while ((status & mask) != value) begin
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%s: STATUS 0x%08h, waited for 0x%08h under mask 0x%08h", what, status, value, mask));
        return;
      end
      status_read(status);
    end
  endtask

  task automatic check_rw_registers(input string what);
    for (int i = 1; i < 32; i++)
      if (rw_mask[i] != 0)
        reg_expect(12'(i * 4), shadow[i], 32'hFFFF_FFFF, what);
  endtask

  task automatic check_reset_values(input bit with_coefficients, input string what);
    reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, what);
    reg_expect(STATUS, 0, 32'hFFFF_FFFF, {what, ": STATUS"});
    reg_expect(FLAGS, 0, 32'hFFFF_FFFF, {what, ": FLAGS"});
    reg_expect(SET_COUNT0, 0, 32'hFFFF_FFFF, what);
    reg_expect(SET_COUNT1, 0, 32'hFFFF_FFFF, what);
    reg_expect(BIN_VALID0, 0, 32'hFFFF_FFFF, what);
    reg_expect(BIN_VALID1, 0, 32'hFFFF_FFFF, what);
    check_rw_registers(what);
    for (int w = 0; w < (with_coefficients ? 64 : 4); w++)
      reg_expect(COEF + 12'(4 * w), 0, 32'hFFFF_FFFF, {what, ": coefficient file"});
    check(!irq, {what, ": irq high after reset"});
  endtask

  // irq is compared with FLAGS only when two reads of FLAGS around it agree.
  task automatic check_irq(input string what);
    logic [31:0] flags_first;
    logic [31:0] flags_second;
    bit          level;
    reg_read(FLAGS, flags_first);
    level = irq;
    reg_read(FLAGS, flags_second);
    if (flags_first[4:0] == flags_second[4:0])
      check(level == |(flags_first[4:0] & shadow[IRQ_ENABLE >> 2][4:0]),
            $sformatf("%s: irq %0d with FLAGS 0x%02h and IRQ_ENABLE 0x%02h", what, level, flags_first[4:0], shadow[IRQ_ENABLE >> 2][4:0]));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void stream_flush();
    send_queue.delete();
    send_next = 0;
    send_limit = 1 << 30;
  endfunction

  task automatic assert_core_reset();
    off_edges();
    rst_n = 0;
    model_core_reset();
    stream_flush();
  endtask

  task automatic release_core_reset();
    off_edges();
    rst_n = 1;
  endtask

  task automatic reset_all();
    off_edges();
    rst_n = 0;
    apb_presetn = 0;
    model_core_reset();
    stream_flush();
    wait_ns(reset_min);
    rst_n = 1;
    apb_presetn = 1;
    apb_cycles(6);
    clk_cycles(4);
  endtask

  // ==========================================================================
  // Records and checks of their results
  // ==========================================================================

  function automatic int clamp16(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic logic [63:0] make_beat(int x_i, int x_q, int y_i, int y_q);
    return {16'(y_q), 16'(y_i), 16'(x_q), 16'(x_i)};
  endfunction

  function automatic logic [63:0] random_sample(int amplitude);
    int x_i;
    int x_q;
    int y_i;
    int y_q;
    x_i = random_range(-amplitude, amplitude);
    x_q = random_range(-amplitude, amplitude);
    y_i = clamp16((x_i * response_gain_i - x_q * response_gain_q) / 16384 + random_range(-200, 200));
    y_q = clamp16((x_i * response_gain_q + x_q * response_gain_i) / 16384 + random_range(-200, 200));
    return make_beat(x_i, x_q, y_i, y_q);
  endfunction

  // Most samples of a crowded record fall in one bin.
  function automatic logic [63:0] crowded_sample(int amplitude, int magnitude, int percent);
    int x_i;
    int x_q;
    if (random_range(0, 99) >= percent)
      return random_sample(amplitude);
    x_i = random_range(-magnitude, magnitude);
    x_q = int'($sqrt(real'(magnitude) * magnitude - real'(x_i) * x_i));
    if (random_word() % 2 == 1)
      x_q = -x_q;
    return make_beat(x_i, x_q, clamp16(x_i / 2 + random_range(-3000, 3000)), clamp16(x_q / 2 + random_range(-3000, 3000)));
  endfunction

  // Number in the model of the next record queued.
  function automatic int next_record();
    int pending;
    pending = 0;
    for (int i = send_next; i < send_queue.size(); i++)
      if (send_queue[i][64])
        pending++;
    return record_first.size() + pending - (in_record ? 1 : 0);
  endfunction

  function automatic int queue_record(int length, int amplitude);
    int number;
    number = next_record();
    for (int i = 0; i < length; i++)
      send_queue.push_back({i == length - 1, random_sample(amplitude)});
    return number;
  endfunction

  task automatic wait_stream(input real limit_us, input string what);
    realtime start;
    start = $realtime;
    while (send_next < send_queue.size()) begin
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%s: stream stalled at beat %0d of %0d", what, send_next, send_queue.size()));
        return;
      end
      clk_cycles(8);
    end
  endtask

  task automatic window_set(input int set);
    reg_write(CTRL, (shadow[CTRL >> 2] & 32'h1) | (set << 4));
  endtask

  task automatic check_window_sum(input int set, input int record, input int u, input string what);
    logic [31:0] word [4];
    longint      re;
    longint      im;
    for (int w = 0; w < 4; w++)
      reg_read(WINDOW + 12'(16 * u + 4 * w), word[w]);
    re = sum_re[u];
    im = sum_im[u];
    check(word[0] == re[31:0] && word[1] == 32'(re >>> 32) && word[2] == im[31:0] && word[3] == 32'(im >>> 32),
          $sformatf("%s: set %0d sum %0d read re %08h_%08h im %08h_%08h, expected re %0d im %0d",
                    what, set, u, word[1], word[0], word[3], word[2], re, im));
  endtask

  // Reads every sum of a HELD set and one word past them.
  task automatic check_window(input int set, input int record, input string what);
    int          k;
    logic [31:0] data;
    model_sums(record);
    k = int'(record_config[record].k);
    window_set(set);
    for (int u = 0; u < sum_count(k); u++)
      check_window_sum(set, record, u, what);
    if (sum_count(k) < 152) begin
      reg_read(WINDOW + 12'(16 * sum_count(k)), data);
      check(data == 0, $sformatf("%s: window word past U(K) read 0x%08h", what, data));
    end
  endtask

  task automatic check_binner(input int from, input string what);
    logic [31:0] data;
    logic [63:0] valid;
    model_bins(from, samples.size());
    for (int b = 0; b < 64; b++)
      valid[b] = bin_valid[b];
    reg_expect(BIN_VALID0, valid[31:0], 32'hFFFF_FFFF, {what, ": BIN_VALID0"});
    reg_expect(BIN_VALID1, valid[63:32], 32'hFFFF_FFFF, {what, ": BIN_VALID1"});
    for (int a = 0; a < 192; a++) begin
      reg_read(BINS + 12'(4 * a), data);
      check(data == bin_expected(a), $sformatf("%s: binner word %0d read 0x%08h, expected 0x%08h", what, a, data, bin_expected(a)));
    end
  endtask

  // A binner word read during accumulation holds the updates issued before
  // the read's cycle. Issue trails acceptance by the front end, about 36 + K
  // cycles, so the samples more than 64 beats older than the read are in.
  localparam int FRONT_END_SAMPLES = 64;

  task automatic binner_read_during(input int a, input string what, input int first_high = -1);
    logic [31:0] data;
    int          taken;
    int          last_low;
    taken = samples.size();
    reg_read(BINS + 12'(4 * a), data);
    last_low = taken - FRONT_END_SAMPLES;
    if (last_low < binner_from)
      last_low = binner_from;
    check(bin_total_match(a, data, binner_from, first_high < binner_from ? binner_from : first_high, last_low, samples.size()),
          $sformatf("%s: binner word %0d read 0x%08h, which is no total of samples %0d.. up to one of %0d to %0d",
                    what, a, data, binner_from, last_low, samples.size()));
  endtask

  logic [31:0] coef_words [64];
  logic [31:0] coef_before [64];

  task automatic read_coefficients();
    for (int w = 0; w < 64; w++)
      reg_read(COEF + 12'(4 * w), coef_words[w]);
  endtask

  // Steady-state cycles per accepted beat between beats first and last.
  function automatic real pace(int first, int last);
    if (last <= first || last >= accept_cycle.size())
      return -1.0;
    return real'(accept_cycle[last] - accept_cycle[first]) / real'(last - first);
  endfunction

  function automatic int longest_interval(int first, int last);
    longint longest;
    longest = -1;
    if (last <= first || last >= accept_cycle.size())
      return -1;
    for (int i = first + 1; i <= last; i++)
      if (accept_cycle[i] - accept_cycle[i - 1] > longest)
        longest = accept_cycle[i] - accept_cycle[i - 1];
    return int'(longest);
  endfunction

  // ==========================================================================
  // Case files from the reference model
  // ==========================================================================

  logic [67:0] case_stream [0:131071];
  logic [87:0] case_apb [0:16383];

  task automatic run_case(input string name);
    string       stream_file;
    string       apb_file;
    int          handle;
    int          beats;
    int          reads;
    logic [7:0]  op;
    logic [11:0] address;
    logic [63:0] value;
    logic [31:0] data;
    bit          error;
    bit          done;
    realtime     start;
    step_name = name;
    stream_file = {"tests/cases/", name, ".stream.hex"};
    apb_file = {"tests/cases/", name, ".apb.hex"};
    handle = $fopen(apb_file, "r");
    if (handle == 0) begin
      fail({"case file missing: ", apb_file});
      return;
    end
    $fclose(handle);
    for (int i = 0; i < 131072; i++)
      case_stream[i] = {4'hF, 64'h0};
    for (int i = 0; i < 16384; i++)
      case_apb[i] = 0;
    handle = $fopen(stream_file, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh(stream_file, case_stream);
    end
    $readmemh(apb_file, case_apb);
    beats = 0;
    while (beats < 131072 && case_stream[beats][67:65] == 0)
      beats++;

    reset_all();
    gap_percent = random_range(0, 30);
    send_limit = 0;
    for (int i = 0; i < beats; i++)
      send_queue.push_back(case_stream[i][64:0]);
    reads = 0;

    for (int pc = 0; pc < 16384; pc++) begin
      op = case_apb[pc][87:80];
      address = case_apb[pc][75:64];
      value = case_apb[pc][63:0];
      if (op == 8'h00)
        break;
      case (op)
        8'h01: reg_write(address, value[31:0]);
        8'h02: begin
          reg_expect(address, value[31:0], 32'hFFFF_FFFF, $sformatf("%s line %0d", name, pc + 1));
          reads++;
        end
        8'h03: begin
          reg_expect(address, value[31:0], value[63:32], $sformatf("%s line %0d", name, pc + 1));
          reads++;
        end
        8'h04: begin
          send_limit = int'(value[31:0]);
          start = $realtime;
          while (send_next < send_limit && send_next < send_queue.size() && $realtime - start < 5.0e6)
            clk_cycles(4);
          check(send_next >= send_limit || send_next >= send_queue.size(),
                $sformatf("%s line %0d: only %0d of %0d beats accepted", name, pc + 1, send_next, send_limit));
        end
        8'h05: begin
          start = $realtime;
          reg_read(address, data);
          while ((data & value[63:32]) != value[31:0] && $realtime - start < 1.0e6)
            reg_read(address, data);
          check((data & value[63:32]) == value[31:0],
                $sformatf("%s line %0d: poll of 0x%03h timed out at 0x%08h", name, pc + 1, address, data));
          if ((data & value[63:32]) != value[31:0]) begin
            $display("CASE %s stopped at line %0d after a failed poll", name, pc + 1);
            return;
          end
        end
        8'h06: apb_cycles(int'(value[31:0]));
        8'h07: begin
          apb_transfer(0, address, 0, data, error, done);
          check(done && error, $sformatf("%s line %0d: read of 0x%03h should end with pslverr", name, pc + 1, address));
        end
        8'h08: begin
          apb_transfer(1, address, value[31:0], data, error, done);
          check(done && error, $sformatf("%s line %0d: write to 0x%03h should end with pslverr", name, pc + 1, address));
        end
        default: fail($sformatf("%s line %0d: unknown command 0x%02h", name, pc + 1, op));
      endcase
    end

    wait_stream(5000.0, name);
    check(send_next == beats, $sformatf("%s: %0d of %0d beats were released and sent", name, send_next, beats));
    $display("CASE %s: %0d beats, %0d checked reads, errors so far %0d", name, beats, reads, errors);
  endtask

  // ==========================================================================
  // Directed tests
  // ==========================================================================

  // ---------------------------------------------------------------- workload

  int  workload_length;
  bit  feed_stop;

  task automatic test_workload();
    int          first_record;
    int          second_record;
    longint      busy_from;
    longint      busy_to;
    logic [31:0] status;
    real         idle_pace;
    real         solve_pace;
    int          solve_longest;
    int          low;
    int          high;
    int          fed;
    step_name = "workload";
    reset_all();
    reg_write(IRQ_ENABLE, 32'h1F);
    reg_write(CTRL, 32'h1);
    gap_percent = 0;
    first_record = queue_record(workload_length, 12000);
    second_record = first_record + 1;
    feed_stop = 0;
    busy_from = 0;
    busy_to = 0;
    fed = 0;

    fork
      begin
        while (!feed_stop) begin
          if (send_queue.size() - send_next < 4) begin
            send_queue.push_back({1'b0, random_sample(12000)});
            fed++;
          end
          @(posedge clk);
        end
        send_queue.push_back({1'b1, random_sample(12000)});
      end
      begin
        wait (accepted >= workload_length);
        status_read(status);
        while (!status[8] && fed < 30000)
          status_read(status);
        busy_from = cycle;
        reg_write(CTRL, 32'h0);
        status_read(status);
        while (status[8] && fed < 30000)
          status_read(status);
        busy_to = cycle;
        feed_stop = 1;
      end
    join

    wait_stream(3000.0, "workload");
    wait_status(32'h77, {25'h0, 3'(HELD), 1'b0, 3'(FREE)}, 500.0, "second record HELD");

    // pace with the solver idle, and while it solves the first record
    idle_pace = pace(20, workload_length - 2);
    low = -1;
    high = -1;
    for (int i = workload_length; i < accept_cycle.size(); i++) begin
      if (accept_cycle[i] >= busy_from + 400 && low < 0)
        low = i;
      if (accept_cycle[i] <= busy_to - 150)
        high = i;
    end
    solve_pace = (low >= 0 && high - low >= 8) ? pace(low, high) : -1.0;
    solve_longest = (low >= 0 && high - low >= 8) ? longest_interval(low, high) : -1;
    $display("FIGURE sample_cycles %0.2f", idle_pace);
    $display("FIGURE solve_sample_cycles %0.2f", solve_pace);
    $display("NOTE solver busy for %0d clk cycles, measured over beats %0d to %0d, longest interval %0d",
             busy_to - busy_from, low, high, solve_longest);

    // two-lane limits at K = 16
    check(idle_pace > 0 && idle_pace <= cycles_idle(16) + 0.005,
          $sformatf("cycles per sample %0.2f with the solver idle, N %0d", idle_pace, cycles_idle(16)));
    check(solve_pace > 0 && solve_pace <= cycles_busy_average(16) + 0.005,
          $sformatf("cycles per sample %0.2f while solving, average limit %0.2f (under eight beats measured if negative)",
                    solve_pace, cycles_busy_average(16)));
    check(solve_longest > 0 && solve_longest <= cycles_busy(16),
          $sformatf("longest sample interval %0d while solving, N %0d", solve_longest, cycles_busy(16)));

    // first solve, second record's sums, then its solve
    reg_expect(FLAGS, 32'h01, 32'h1F, "first record solved");
    reg_expect(STATUS, 32'h0000_0200, 32'h0000_1300, "COEF_VALID and LAST_SET after the first solve");
    check_irq("after the first solve");
    reg_expect(SET_COUNT1, 32'(record_length[second_record]), 32'hFFFF_FFFF, "SET_COUNT1");
    check_window(1, second_record, "second record");
    reg_write(CMD, 32'h11);
    wait_status(32'h177, 32'h0, 3000.0, "second solve");
    reg_expect(FLAGS, 32'h09, 32'h1F, "second record solved with COEF_OVERRUN");
    reg_expect(STATUS, 32'h0000_1200, 32'h0000_1300, "LAST_SET after the second solve");
    reg_expect(COEF + 12'h0FC, 0, 32'hFFFF_FFFF, "coefficient word 0xC reads zero");
    reg_write(FLAGS, 32'h1F);
    reg_expect(FLAGS, 32'h00, 32'h1F, "FLAGS cleared");
    check_irq("after FLAGS cleared");
    check(!irq, "irq still high after FLAGS cleared");
  endtask

  // ---------------------------------------------------------------- pacing

  task automatic test_pacing(input int k);
    int          long_record;
    int          short_record;
    int          start;
    real         idle_pace;
    real         busy_pace;
    int          busy_longest;
    longint      busy_seen;
    logic [31:0] status;
    logic [31:0] data;
    bit          error;
    bit          done;
    bit          still_busy;
    int          measured;
    step_name = $sformatf("pacing_k%0d", k);
    reset_all();
    reg_write(IRQ_ENABLE, 32'h3);
    reg_write(BIN_CFG, 32'(random_range(8, 10)));
    reg_write(REF_PHASE, 32'(random_range(0, 65535)));

    // a K = 16 record held in set 0
    gap_percent = 20;
    long_record = queue_record(40, 12000);
    wait_stream(500.0, "long record");
    wait_status(32'h77, {25'h0, 3'(FREE), 1'b0, 3'(HELD)}, 200.0, "long record HELD");

    // a long record at K in set 1 while the lanes change pace
    reg_write(NTERMS, k);
    gap_percent = 0;
    start = accepted;
    short_record = queue_record(k == 2 ? 900 : 700, 14000);
    window_set(0);

    wait (accepted >= start + 140);
    idle_pace = pace(start + 30, start + 130);

    model_sums(long_record);
    for (int i = 0; i < 6; i++) begin
      check_window_sum(0, long_record, random_range(0, 151), "HELD set read in mid-record");
      binner_read_during(random_range(0, 191), "binner read in mid-record");
    end

    reg_write(CMD, 32'h01);
    status_read(status);
    while (!status[8])
      status_read(status);
    busy_seen = cycle;
    apb_transfer(0, WINDOW, 0, data, error, done);
    check(done && error && data == 0, "window read of a set in SOLVE should end with pslverr and zero");

    // no slot reads while the busy pace is measured
    while (accept_cycle[accepted - 1] < busy_seen + 200)
      clk_cycles(16);
    start = accepted;
    while (accepted < start + 40 && send_next < send_queue.size())
      @(posedge clk);
    measured = accepted - 1;
    status_read(status);
    still_busy = status[8];
    busy_pace = pace(start, measured);
    busy_longest = longest_interval(start, measured);
    for (int i = 0; i < 6; i++)
      binner_read_during(random_range(0, 191), "binner read while solving");

    wait_stream(2000.0, "short record");
    wait_status(32'h177, {25'h0, 3'(HELD), 1'b0, 3'(FREE)}, 2000.0, "long solve done and short record HELD");
    $display("NOTE K=%0d cycles per sample: %0.2f idle (N %0d), %0.2f while solving (average %0.2f), longest %0d (N %0d), solver still busy %0d",
             k, idle_pace, cycles_idle(k), busy_pace, cycles_busy_average(k), busy_longest, cycles_busy(k), still_busy);
    check(idle_pace > 0 && idle_pace <= cycles_idle(k) + 0.02,
          $sformatf("K=%0d idle pace %0.2f above N %0d", k, idle_pace, cycles_idle(k)));
    check(!still_busy || (busy_pace > 0 && busy_pace <= cycles_busy_average(k) + 0.02),
          $sformatf("K=%0d pace while solving %0.2f above the average %0.2f", k, busy_pace, cycles_busy_average(k)));
    check(!still_busy || (busy_longest > 0 && busy_longest <= cycles_busy(k)),
          $sformatf("K=%0d longest sample interval while solving %0d above N %0d", k, busy_longest, cycles_busy(k)));
    if (!still_busy)
      $display("NOTE the solver ended inside the busy measurement, so its pace is not judged");

    reg_expect(FLAGS, 32'h01, 32'h1F, "long record solved");
    reg_expect(SET_COUNT1, 32'(record_length[short_record]), 32'hFFFF_FFFF, "SET_COUNT1");
    check_window(1, short_record, "short record");
    check_binner(0, "after both records");

    // the short record's solve replaces the file and zeroes the terms above K
    reg_write(CMD, 32'h11);
    wait_status(32'h177, 32'h0, 1000.0, "short record solved");
    reg_expect(FLAGS, 32'h09, 32'h1F, "short record solved with COEF_OVERRUN");
    reg_expect(STATUS, 32'h0000_1200, 32'h0000_1300, "LAST_SET 1");
    for (int t = k; t < 16; t++)
      for (int w = 0; w < 3; w++)
        reg_expect(COEF + 12'(16 * t + 4 * w), 0, 32'hFFFF_FFFF, "coefficient at or above K");
    check_irq("after both solves");
  endtask

  // ---------------------------------------------------------------- binner clear

  task automatic test_bin_clear();
    int          record;
    int          start;
    int          mark;
    int          after;
    int          split;
    int          low;
    logic [31:0] status;
    logic [31:0] words [194];
    bit          match;
    step_name = "bin_clear";
    reset_all();
    reg_write(NTERMS, 2);
    reg_write(IRQ_ENABLE, 32'h10);

    // earlier totals that the clear must remove
    gap_percent = 10;
    record = queue_record(120, 16000);
    wait_stream(500.0, "first record");
    wait_status(32'h7, HELD, 200.0, "first record HELD");
    check_binner(binner_from, "before any clear");
    reg_write(CMD, 32'h04);
    wait_status(32'h400, 0, 100.0, "idle clear");
    reg_expect(BIN_VALID0, 0, 32'hFFFF_FFFF, "BIN_VALID0 after an idle clear");
    reg_expect(BIN_VALID1, 0, 32'hFFFF_FFFF, "BIN_VALID1 after an idle clear");
    binner_from = samples.size();
    check_binner(binner_from, "after an idle clear");
    reg_write(CMD, 32'h02);

    for (int round = 0; round < 3; round++) begin
      step_name = $sformatf("bin_clear_%0d", round);
      reg_write(NTERMS, round == 1 ? 4 : 2);
      gap_percent = round == 2 ? 25 : 0;
      start = accepted;
      record = next_record();
      for (int i = 0; i < 500; i++)
        send_queue.push_back({i == 499, crowded_sample(16000, 20 * 512 + 300, 70)});
      mark = start + random_range(60, 300);
      while (accepted < mark)
        @(posedge clk);
      mark = accepted;
      binner_read_during(20 + 64 * random_range(0, 2), "busiest bin before the clear");
      reg_write(CMD, 32'h04);
      after = accepted;
      status_read(status);
      binner_read_during(20, "busiest bin after the clear command", after + 2);
      wait_stream(500.0, "crowded record");
      wait_status(32'h477, HELD, 200.0, "crowded record HELD");

      // one sample boundary must split every bin
      reg_read(BIN_VALID0, words[192]);
      reg_read(BIN_VALID1, words[193]);
      for (int a = 0; a < 192; a++)
        reg_read(BINS + 12'(4 * a), words[a]);
      split = -1;
      low = binner_from;
      for (int n = low; n <= after + 2 && n <= samples.size() && split < 0; n++) begin
        logic [63:0] valid;
        model_bins(n, samples.size());
        for (int b = 0; b < 64; b++)
          valid[b] = bin_valid[b];
        match = valid[31:0] == words[192] && valid[63:32] == words[193];
        for (int a = 0; a < 192 && match; a++)
          match = words[a] == bin_expected(a);
        if (match)
          split = n;
      end
      check(split >= 0, $sformatf("no common sample boundary splits the binner totals (clear between beats %0d and %0d)", mark, after));
      $display("NOTE clear %0d: command during beats %0d to %0d, totals split after sample %0d", round, mark, after, split);
      if (split >= 0)
        binner_from = split;
      check_window(0, record, "crowded record");
      reg_write(CMD, 32'h02);
    end
    check_irq("after clears");
  endtask

  // ---------------------------------------------------------------- ordering

  task automatic test_ordering();
    int          a;
    int          b;
    int          c;
    int          d;
    int          g;
    int          h;
    int          j;
    int          start;
    int          record;
    logic [31:0] status;
    bit          order_good;
    int          polls;
    step_name = "reset_values";
    reset_all();
    check_reset_values(1, "after reset");
    reg_expect(12'h003, ID_VALUE, 32'hFFFF_FFFF, "address bits 1:0 ignored");

    // register access rules
    step_name = "register_rules";
    for (int i = 1; i < 32; i++)
      if (rw_mask[i] != 0 && i != (NTERMS >> 2) && i != (PIVOT >> 2))
        reg_write(12'(4 * i), 32'hFFFF_FFFF);
    reg_write(NTERMS, 3);
    reg_write(PIVOT, 30);
    reg_write(12'h02B, 32'h1234);
    check_rw_registers("read-back of RW registers");
    foreach (shadow[i])
      if (rw_mask[i] != 0)
        check((shadow[i] & ~rw_mask[i]) == 0, "shadow mask");
    reg_write_error(NTERMS, 0);
    reg_write_error(NTERMS, 1);
    reg_write_error(NTERMS, 17);
    reg_write_error(NTERMS, 31);
    reg_write_error(PIVOT, 0);
    reg_write_error(PIVOT, 31);
    reg_write_error(CMD, 32'h03);
    reg_write_error(CMD, 32'h05);
    reg_write_error(CMD, 32'h16);
    reg_write_error(CMD, 32'h07);
    reg_write(CMD, 32'h10);
    reg_write(CMD, 32'h00);
    reg_write_error(ID, 0);
    reg_write_error(STATUS, 32'hFFFF_FFFF);
    reg_write_error(SET_COUNT0, 1);
    reg_write_error(BIN_VALID1, 1);
    reg_write_error(COEF, 1);
    reg_write_error(COEF + 12'h0F4, 1);
    reg_write_error(BINS, 1);
    reg_write_error(BINS + 12'h2FC, 1);
    reg_write_error(WINDOW, 1);
    reg_read_error(12'h03C, "unmapped");
    reg_read_error(12'h080, "unmapped");
    reg_read_error(12'h0FC, "unmapped");
    reg_read_error(12'h500, "unmapped");
    reg_read_error(12'h5FC, "unmapped");
    reg_read_error(12'hF80, "unmapped");
    reg_read_error(12'hFFC, "unmapped");
    reg_write_error(12'h03C, 1);
    reg_write_error(12'h500, 1);
    reg_write_error(12'hF80, 1);
    check_rw_registers("after rejected writes");
    reg_expect(STATUS, 0, 32'hFFFF_FFFF, "STATUS after rejected commands");
    reg_read_error(WINDOW, "window of a FREE set");
    reg_write(CTRL, 32'h10);
    reg_read_error(WINDOW + 12'h010, "window of FREE set 1");

    // both sets HELD, so a record cannot start
    step_name = "no_free_set";
    assert_core_reset();
    wait_ns(reset_min);
    release_core_reset();
    apb_cycles(8);
    check_reset_values(0, "after core reset");
    reg_write(NTERMS, 2);
    reg_write(IRQ_ENABLE, 32'h03);
    gap_percent = 15;
    a = queue_record(30, 15000);
    b = a + 1;
    void'(queue_record(20, 15000));
    wait_stream(500.0, "records A and B");
    wait_status(32'h77, {25'h0, 3'(HELD), 1'b0, 3'(HELD)}, 200.0, "both sets HELD");
    reg_expect(SET_COUNT0, 30, 32'hFFFF_FFFF, "SET_COUNT0");
    reg_expect(SET_COUNT1, 20, 32'hFFFF_FFFF, "SET_COUNT1");
    start = accepted;
    c = queue_record(200, 15000);
    clk_cycles(10);
    tready_high = 0;
    clk_cycles(300);
    check(accepted == start && tready_high == 0,
          $sformatf("record start with no FREE set: %0d beats accepted, tready high %0d cycles", accepted - start, tready_high));
    check_window(0, a, "record A");
    check_window(1, b, "record B");

    // C starts in set 1 once it is released; config written during C waits
    step_name = "config_during_record";
    reg_write(CMD, 32'h12);
    wait (accepted >= start + 20);
    reg_expect(STATUS, {25'h0, 3'(ACCUM), 1'b0, 3'(HELD)}, 32'h77, "C accumulating in set 1");
    reg_write(CMD, 32'h12);
    reg_write(CMD, 32'h11);
    reg_expect(STATUS, {25'h0, 3'(ACCUM), 1'b0, 3'(HELD)}, 32'h77, "commands on a set not HELD are ignored");
    reg_write(NTERMS, 16);
    reg_write(TERM0, 32'h0253);
    reg_write(TERM0 + 12'h01C, 32'h0471);
    reg_write(SHIFT, 32'h0A9B_CBAC);
    reg_write(BIN_CFG, 8);
    reg_write(REF_PHASE, 32'h8123);
    wait_stream(500.0, "record C");
    wait_status(32'h77, {25'h0, 3'(HELD), 1'b0, 3'(HELD)}, 200.0, "C HELD");
    reg_expect(SET_COUNT1, 200, 32'hFFFF_FFFF, "SET_COUNT1 of C");
    check_window(1, c, "record C with the configuration of its start");
    reg_write(CMD, 32'h02);
    wait_status(32'h7, FREE, 50.0, "set 0 released");
    d = queue_record(40, 15000);
    wait_stream(500.0, "record D");
    wait_status(32'h77, {25'h0, 3'(HELD), 1'b0, 3'(HELD)}, 200.0, "D HELD in set 0");
    check(int'(record_config[d].k) == 16, "record D takes the new NTERMS");
    check_window(0, d, "record D with the new configuration");
    check_binner(binner_from, "records A to D");

    // second SOLVE waits in HELD behind the busy solver, first commanded first
    step_name = "solve_order";
    reg_write(CMD, 32'h01);
    reg_write(CMD, 32'h11);
    order_good = 1;
    polls = 0;
    status_read(status);
    while (status[6:0] != 0 || status[8]) begin
      if (set_state(status, 1) == SOLVE && set_state(status, 0) != FREE)
        order_good = 0;
      if (set_state(status, 0) == SOLVE && polls > 0)
        check(set_state(status, 1) == HELD, $sformatf("set 1 waits HELD while set 0 solves, STATUS 0x%08h", status));
      if (polls == 0 && set_state(status, 0) == SOLVE) begin
        reg_read_error(WINDOW, "window of a set in SOLVE");
        reg_read_error(WINDOW + 12'h100, "window of a set in SOLVE");
      end
      polls++;
      if (polls > 20000)
        break;
      status_read(status);
    end
    check(order_good, "set 1 solved before set 0, which was commanded first");
    reg_expect(STATUS, 32'h0000_1200, 32'h0000_137F, "both solved, LAST_SET 1");
    reg_expect(FLAGS, 32'h09, 32'h1F, "two successes set COEF_OVERRUN");
    check_irq("after two solves");

    // AUTO_SOLVE written while a set waits FULL
    // a set is solved at the K of its record, not at the current NTERMS
    step_name = "solve_at_record_k";
    reg_write(CTRL, 32'h0);
    reg_write(FLAGS, 32'h1FF);
    reg_write(NTERMS, 16);
    void'(queue_record(40, 15000));
    wait_stream(500.0, "record E");
    wait_status(32'h7, HELD, 200.0, "E HELD");
    reg_write(NTERMS, 2);
    read_coefficients();
    coef_before = coef_words;
    reg_write(CMD, 32'h01);
    wait_status(32'h177, 32'h0, 2000.0, "E solved");
    reg_expect(FLAGS, 32'h01, 32'h1F, "E solved at K = 16");
    read_coefficients();
    check(coef_words[60] != coef_before[60] || coef_words[61] != coef_before[61],
          "coefficient 15 unchanged by the solve of a new K = 16 record, so the solve did not use the record's K");
    reg_write(FLAGS, 32'h1FF);

    // AUTO_SOLVE written while a set waits FULL behind the solver
    step_name = "auto_solve_while_full";
    reg_write(NTERMS, 16);
    void'(queue_record(40, 15000));
    wait_stream(500.0, "record E2");
    wait_status(32'h7, HELD, 200.0, "E2 HELD");
    reg_write(CMD, 32'h01);
    reg_write(CTRL, 32'h1);
    void'(queue_record(20, 15000));
    wait_status(32'h70, FULL << 4, 500.0, "F waiting FULL behind the solver");
    reg_write(CTRL, 32'h0);
    status_read(status);
    check(status[8] && set_state(status, 0) == SOLVE,
          $sformatf("E2 no longer solving once AUTO_SOLVE was written, STATUS 0x%08h", status));

    // F goes HELD under the new value and is never solved
    polls = 0;
    while ((status & 32'h177) != {25'h0, 3'(HELD), 1'b0, 3'(FREE)} && polls < 20000) begin
      check(set_state(status, 1) == FULL || set_state(status, 1) == HELD,
            $sformatf("F neither FULL nor HELD after AUTO_SOLVE was written to 0, STATUS 0x%08h", status));
      polls++;
      status_read(status);
    end
    check((status & 32'h177) == {25'h0, 3'(HELD), 1'b0, 3'(FREE)},
          $sformatf("E2 solved and F HELD: STATUS 0x%08h", status));
    reg_expect(STATUS, 32'h0, 32'h1000, "LAST_SET still names E2");
    reg_write(CMD, 32'h12);

    // a record shorter than K is singular without a solve
    step_name = "short_record";
    reg_write(FLAGS, 32'h1FF);
    reg_expect(STATUS, 32'h0, 32'h200, "COEF_VALID cleared by FLAGS bit 8");
    read_coefficients();
    coef_before = coef_words;
    reg_write(NTERMS, 4);
    reg_write(CTRL, 32'h1);
    void'(queue_record(2, 15000));
    wait_stream(100.0, "short record");
    wait_status(32'h177, 32'h0, 200.0, "short record done");
    reg_expect(FLAGS, 32'h02, 32'h1F, "short record SINGULAR");
    reg_expect(STATUS, 32'h001F_0000, 32'h001F_0200, "SINGULAR_TERM 31, COEF_VALID 0");
    read_coefficients();
    for (int w = 0; w < 64; w++)
      check(coef_words[w] == coef_before[w],
            $sformatf("coefficient word %0d changed by a singular record: 0x%08h, was 0x%08h", w, coef_words[w], coef_before[w]));
    check_irq("after SINGULAR");
    reg_write(FLAGS, 32'h02);
    check_irq("after SINGULAR cleared");

    // FULL to HELD with no access in between
    // The APB stays quiet from the record's first beat until long after its
    // end, so the registers and lanes are idle, with their clocks stopped,
    // when the first access arrives. Set 1 is used, with set 0 HELD.
    step_name = "quiet_hold";
    reg_write(CTRL, 32'h10);
    reg_write(NTERMS, 2);
    reg_write(FLAGS, 32'h1FF);
    g = queue_record(30, 15000);
    wait_stream(300.0, "record G");
    wait_status(32'h77, {25'h0, 3'(FREE), 1'b0, 3'(HELD)}, 200.0, "G HELD in set 0");
    h = queue_record(40, 15000);
    wait_stream(300.0, "record H");
    clk_cycles(1000);
    model_sums(h);
    check_window_sum(1, h, 0, "first access after H, a window read");
    reg_expect(STATUS, {25'h0, 3'(HELD), 1'b0, 3'(HELD)}, 32'h177, "H HELD in set 1 after a quiet wait");
    reg_expect(SET_COUNT1, 40, 32'hFFFF_FFFF, "SET_COUNT1 of H");
    check_window(1, h, "record H after a quiet wait");
    reg_write(CMD, 32'h12);

    // a SOLVE command as the first access
    step_name = "quiet_solve";
    j = queue_record(40, 15000);
    wait_stream(300.0, "record J");
    clk_cycles(1000);
    reg_write(CMD, 32'h11);
    wait_status(32'h177, {25'h0, 3'(FREE), 1'b0, 3'(HELD)}, 2000.0, "J solved, so the SOLVE found it HELD");
    reg_expect(FLAGS, 32'h01, 32'h1F, "J solved");
    reg_expect(STATUS, 32'h0000_1200, 32'h0000_1300, "COEF_VALID and LAST_SET 1 after J");
    check(int'(record_config[j].k) == 2, "record J takes NTERMS 2");
    reg_write(CMD, 32'h02);
    wait_status(32'h177, 32'h0, 50.0, "G released");
    check_irq("after the quiet steps");
  endtask

  // ---------------------------------------------------------------- core reset

  // Core reset in cycle k of a transfer, then a write set up 0 to 3 apb_pclk
  // cycles after release. Each kind of outcome is counted in reset_outcomes.
  int reset_outcomes [6];

  task automatic core_reset_sweep(input int k, input bit write);
    logic [31:0] data;
    logic [31:0] first_data;
    logic [31:0] expected;
    bit          error;
    bit          done;
    bit          first_error;
    bit          first_done;
    int          rule;
    int          first_rule;
    int          delay;
    realtime     end_edge;
    realtime     asserted;
    realtime     released;
    logic [15:0] value;
    value = 16'(random_range(1, 65535));
    expected = shadow[NTERMS >> 2];
    delay = random_range(0, 3);
    released = 0;
    apb_cycles(1);
    fork
      begin
        apb_transfer(write, write ? REF_PHASE : NTERMS, 32'(value), data, error, done);
        rule = transfer_rule;
        end_edge = transfer_end_edge;
      end
      begin
        @(posedge apb_pclk);
        apb_cycles(k);
        #(random_range(2, int'(apb_period) - 3));
        assert_core_reset();
        asserted = $realtime;
        wait_ns(reset_min);
        release_core_reset();
        released = $realtime;
      end
      begin
        wait (released > 0);
        apb_cycles(delay);
        apb_transfer(1, BIN_CFG, 5, first_data, first_error, first_done);
        first_rule = transfer_rule;
      end
    join

    // the transfer in flight
    check(done, "transfer in flight at a core reset got no response");
    if (rule == MUST_ERROR) begin
      reset_outcomes[0]++;
    end else begin
      check(!error, $sformatf("transfer ending at %0.2f ns, core reset at %0.2f ns in its last cycle or later, ended with pslverr",
                              end_edge, asserted));
      if (!write && !error)
        check(data == expected, $sformatf("read of NTERMS completed across a core reset in its last cycle returned 0x%08h, expected 0x%08h",
                                          data, expected));
      reset_outcomes[asserted < end_edge ? 1 : 2]++;
    end

    // the first transfer after release
    check(first_done, "first transfer after a core reset got no response");
    check(first_rule != MUST_ERROR, "first transfer after a core reset was set up while the reset was asserted");
    if (first_rule == EITHER)
      reset_outcomes[first_error ? 3 : 4]++;
    else begin
      check(!first_error, $sformatf("transfer set up %0d apb_pclk cycles after rst_n rises ended with pslverr", delay + 1));
      reset_outcomes[5]++;
    end
    apb_cycles(8);
    if (first_done && !first_error)
      shadow_write(BIN_CFG, 5);
    check_rw_registers($sformatf("registers after a core reset at cycle %0d", k));
    reg_expect(STATUS, 0, 32'hFFFF_FFFF, "STATUS after core reset");
  endtask

  task automatic test_reset_core();
    int          record;
    int          length;
    int          transfer_cycles;
    int          start;
    int          rule;
    logic [31:0] data;
    bit          error;
    bit          done;
    step_name = "power_on";
    reset_all();
    check_reset_values(1, "after power-on reset");

    // core reset in mid-record, with transfers in flight and during it
    for (int round = 0; round < 3; round++) begin
      step_name = $sformatf("mid_stream_%0d", round);
      reg_write(NTERMS, 32'(random_range(2, 5)));
      reg_write(CTRL, 32'(random_range(0, 1)));
      reg_write(BIN_CFG, 32'(random_range(6, 10)));
      reg_write(REF_PHASE, 32'(random_range(0, 65535)));
      reg_write(IRQ_ENABLE, 32'h1F);
      gap_percent = random_range(0, 40);
      start = accepted;
      void'(queue_record(300, 16000));
      length = start + random_range(20, 200);
      while (accepted < length)
        @(posedge clk);
      length = round == 2 ? int'(reset_min) + random_range(0, 100) : int'(reset_min);
      fork
        begin
          if (round == 1)
            apb_transfer(1, CMD, 32'h04, data, error, done);
          apb_transfer(0, round == 0 ? BINS + 12'h050 : ID, 0, data, error, done);
          rule = transfer_rule;
        end
        begin
          apb_cycles(random_range(1, 3));
          assert_core_reset();
          wait_ns(length);
          release_core_reset();
        end
      join
      check(done, "read in flight across a core reset got no response");
      if (round != 1)
        check(rule == MUST_ERROR, "the core reset missed the read that it should cut");
      if (rule != MUST_ERROR && !error)
        check(data == ID_VALUE, $sformatf("read of ID after a core reset returned 0x%08h", data));
      apb_cycles(8);
      check_reset_values(0, "after a mid-stream core reset");
      reg_write(NTERMS, 3);
      gap_percent = 10;
      record = queue_record(25, 16000);
      wait_stream(300.0, "record after reset");
      wait_status(32'h77, HELD, 100.0, "record after reset HELD");
      reg_expect(SET_COUNT0, 25, 32'hFFFF_FFFF, "SET_COUNT0 after reset");
      check_window(0, record, "record after a core reset");
      check_binner(binner_from, "binner after a core reset");
    end

    // core reset in every apb_pclk cycle of a write and of a read
    step_name = "sweep";
    reg_write(IRQ_ENABLE, 32'h1F);
    transfer_cycles = apb_access_cycles;
    $display("NOTE a register write takes %0d access cycles", transfer_cycles);
    for (int i = 0; i < 6; i++)
      reset_outcomes[i] = 0;
    for (int k = 0; k <= transfer_cycles + 1; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        step_name = $sformatf("sweep_%0d_%s", k, kind == 0 ? "write" : "read");
        reg_write(REF_PHASE, 32'(random_range(1, 65535)));
        reg_write(IRQ_ENABLE, 32'h15);
        core_reset_sweep(k, kind == 0);
      end
    end
    $display("NOTE in flight: %0d pslverr, %0d reset in the last cycle, %0d done before; first after release: %0d pslverr, %0d normal early, %0d normal later",
             reset_outcomes[0], reset_outcomes[1], reset_outcomes[2], reset_outcomes[3], reset_outcomes[4], reset_outcomes[5]);
    check(reset_outcomes[0] > 0 && reset_outcomes[1] > 0, "the sweep hit no reset inside a transfer, or none in a last cycle");
    check(reset_outcomes[3] + reset_outcomes[4] > 0 && reset_outcomes[5] > 0,
          "the sweep set up no transfer in the first two apb_pclk cycles after release, or none later");
  endtask

  // ---------------------------------------------------------------- APB reset

  // An APB reset at cycle k of a transfer, then a transfer set up in the first
  // apb_pclk cycle after release. kind 0 write, 1 read, 2 window read.
  task automatic apb_reset_sweep(input int k, input int kind, input int held_record);
    logic [31:0] data;
    logic [31:0] first_data;
    logic [31:0] old_value;
    logic [15:0] value;
    logic [10:0] term;
    bit          error;
    bit          done;
    bit          first_error;
    bit          first_done;
    realtime     completed;
    realtime     asserted;
    realtime     released;
    realtime     first_setup;
    int          u1;
    int          u2;
    old_value = shadow[REF_PHASE >> 2];
    value = 16'(random_range(1, 65535));
    term = 11'(random_word()) & 11'h777;
    u1 = random_range(0, 13);
    u2 = random_range(0, 13);
    completed = 0;
    released = 0;
    asserted = 0;
    apb_cycles(1);
    fork
      begin
        case (kind)
          0: apb_transfer(1, REF_PHASE, 32'(value), data, error, done);
          1: apb_transfer(0, ID, 0, data, error, done);
          default: apb_transfer(0, WINDOW + 12'(16 * u1), 0, data, error, done);
        endcase
        completed = $realtime;
      end
      begin
        @(posedge apb_pclk);
        apb_cycles(k);
        #(random_range(2, int'(apb_period) - 3));
        off_edges();
        apb_presetn = 0;
        asserted = $realtime;
        wait_ns(reset_min);
        apb_presetn = 1;
        released = $realtime;
      end
      begin
        wait (released > 0);
        case (kind)
          0: apb_transfer(1, TERM0 + 12'h014, 32'(term), first_data, first_error, first_done);
          1: apb_transfer(0, REF_PHASE, 0, first_data, first_error, first_done);
          default: apb_transfer(0, WINDOW + 12'(16 * u2), 0, first_data, first_error, first_done);
        endcase
        first_setup = apb_setup_time;
      end
    join
    if (completed < asserted)
      check(done && !error, "transfer done before the APB reset ended with pslverr");
    else
      check(!done, "transfer in flight at an APB reset got a response");
    check(first_setup - released < apb_period + drive_delay + 0.01, "first transfer after an APB reset was not set up in the first cycle");
    check(first_done && !first_error, $sformatf("first transfer after an APB reset (cycle %0d, kind %0d): done %0d pslverr %0d",
                                                k, kind, first_done, first_error));
    case (kind)
      0: begin
        if (first_done && !first_error)
          shadow_write(TERM0 + 12'h014, 32'(term));
        reg_read(REF_PHASE, data);
        check(data == old_value || data == 32'(value),
              $sformatf("REF_PHASE 0x%08h after a dropped write of 0x%04h over 0x%04h", data, value, old_value));
        shadow[REF_PHASE >> 2] = data;
        if (completed < asserted)
          check(data == 32'(value), "completed write lost");
      end
      1: check(first_data == shadow[REF_PHASE >> 2],
               $sformatf("read after a dropped read returned 0x%08h, expected REF_PHASE 0x%08h", first_data, shadow[REF_PHASE >> 2]));
      default: begin
        check(first_data == sum_re[u2][31:0],
              $sformatf("window read after a dropped window read returned 0x%08h, expected 0x%08h", first_data, sum_re[u2][31:0]));
      end
    endcase
    check_rw_registers($sformatf("registers after an APB reset at cycle %0d", k));
  endtask

  task automatic test_reset_apb();
    int transfer_cycles;
    int held;
    int record;
    int start;
    step_name = "setup";
    reset_all();
    reg_write(NTERMS, 4);
    reg_write(IRQ_ENABLE, 32'h0A);
    reg_write(PIVOT, 20);
    reg_write(SHIFT, 32'h0ABC_DEF1);
    gap_percent = 10;
    held = queue_record(30, 15000);
    wait_stream(300.0, "held record");
    wait_status(32'h7, HELD, 100.0, "record HELD");
    model_sums(held);
    window_set(0);
    transfer_cycles = apb_access_cycles;

    for (int k = 0; k <= transfer_cycles + 1; k++) begin
      for (int kind = 0; kind < 3; kind++) begin
        step_name = $sformatf("sweep_%0d_%0d", k, kind);
        apb_reset_sweep(k, kind, held);
      end
    end

    // APB resets while a record streams, the core carries on
    step_name = "mid_stream";
    reg_write(NTERMS, 3);
    gap_percent = 5;
    start = accepted;
    record = queue_record(400, 15000);
    for (int i = 0; i < 6; i++) begin
      logic [31:0] data;
      bit          error;
      bit          done;
      fork
        begin
          if (i % 2 == 0)
            apb_transfer(0, BINS + 12'(4 * random_range(0, 191)), 0, data, error, done);
          else
            apb_transfer(0, WINDOW + 12'(16 * random_range(0, 13)), 0, data, error, done);
        end
        begin
          apb_cycles(random_range(0, transfer_cycles));
          #(random_range(2, int'(apb_period) - 3));
          off_edges();
          apb_presetn = 0;
          wait_ns(reset_min + random_range(0, 60));
          apb_presetn = 1;
        end
      join
      binner_read_during(random_range(0, 191), "binner read after an APB reset");
      apb_cycles(random_range(5, 30));
    end
    wait_stream(1000.0, "record under APB resets");
    wait_status(32'h77, {25'h0, 3'(HELD), 1'b0, 3'(HELD)}, 200.0, "record under APB resets HELD");
    check_rw_registers("registers kept over APB resets");
    check_window(1, record, "record under APB resets");
    check_binner(0, "binner under APB resets");
  endtask

  // ---------------------------------------------------------------- both resets

  task automatic test_reset_both();
    int          transfer_cycles;
    int          order;
    int          record;
    int          k;
    logic [31:0] data;
    logic [31:0] first_data;
    bit          error;
    bit          done;
    bit          first_error;
    bit          first_done;
    step_name = "setup";
    reset_all();
    reg_write(IRQ_ENABLE, 32'h1F);
    transfer_cycles = apb_access_cycles;
    for (int round = 0; round < transfer_cycles + 3; round++) begin
      step_name = $sformatf("round_%0d", round);
      order = round % 3;
      k = round % (transfer_cycles + 2);

      // random traffic and a transfer in flight
      reg_write(NTERMS, 32'(random_range(2, 6)));
      reg_write(CTRL, 32'(random_range(0, 1)));
      reg_write(REF_PHASE, 32'(random_range(0, 65535)));
      gap_percent = random_range(0, 50);
      void'(queue_record(random_range(5, 300), 16000));
      clk_cycles(random_range(0, 400));
      apb_cycles(1);
      fork
        begin
          case (random_range(0, 2))
            0: apb_transfer(1, TERM0 + 12'(4 * random_range(0, 15)), random_word(), data, error, done);
            1: apb_transfer(0, BINS + 12'(4 * random_range(0, 191)), 0, data, error, done);
            default: apb_transfer(1, CMD, 32'h04, data, error, done);
          endcase
        end
        begin
          @(posedge apb_pclk);
          apb_cycles(k);
          #(random_range(2, int'(apb_period) - 3));
          off_edges();
          rst_n = 0;
          apb_presetn = 0;
          model_core_reset();
          stream_flush();
          wait_ns(reset_min);
          case (order)
            0: begin
              rst_n = 1;
              apb_presetn = 1;
            end
            1: begin
              rst_n = 1;
              apb_cycles(10);
              #(random_range(2, int'(apb_period) - 3));
              off_edges();
              apb_presetn = 1;
            end
            default: begin
              apb_presetn = 1;
            end
          endcase
        end
      join

      // first transfer, set up in the first apb_pclk cycle after apb_presetn rises
      apb_transfer(1, IRQ_ENABLE, 32'h15, first_data, first_error, first_done);
      check(first_done, "first transfer after both resets got no response");
      case (order)
        1: check(!first_error, "first transfer after the APB reset, core already out of reset, ended with pslverr");
        2: check(first_error, "transfer while the core is in reset should end with pslverr");
        default: ;
      endcase
      if (order == 2) begin
        apb_cycles(random_range(0, 4));
        off_edges();
        rst_n = 1;
      end
      if (first_done && !first_error)
        shadow_write(IRQ_ENABLE, 32'h15);
      apb_cycles(8);
      check_rw_registers("registers after both resets");
      reg_expect(STATUS, 0, 32'hFFFF_FFFF, "STATUS after both resets");
      reg_expect(FLAGS, 0, 32'hFFFF_FFFF, "FLAGS after both resets");
      reg_expect(BIN_VALID0, 0, 32'hFFFF_FFFF, "BIN_VALID0 after both resets");

      // a clean record after the resets
      reg_write(NTERMS, 2);
      reg_write(CTRL, 0);
      gap_percent = 10;
      record = queue_record(12, 16000);
      wait_stream(300.0, "record after both resets");
      wait_status(32'h7, HELD, 100.0, "record after both resets HELD");
      check_window(0, record, "record after both resets");
      check_binner(binner_from, "binner after both resets");
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    string       cases;
    string       name;
    int          apb_period_ps;
    int          apb_phase_ps;
    clk = 0;
    apb_pclk = 0;
    rst_n = 1;
    apb_presetn = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    errors = 0;
    checks = 0;
    accepted = 0;
    in_record = 0;
    discarding = 0;
    binner_from = 0;
    apb_locked = 0;
    apb_free_at = -1.0;
    apb_cycle = 0;
    held_valid = 0;
    tready_high = 0;
    rst_fall_time = 0;
    last_clk_edge = 0;
    gap_percent = 0;
    stream_flush();
    reset_shadow();

    trace_status = $test$plusargs("trace_status");
    traced_status = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 12.5;
    // The core clock is high for 3.7 ns of its 12.5 ns period, because the
    // SRAM launches its read data from the falling edge
    if (!$value$plusargs("high_ns=%f", clk_high))
      clk_high = clk_period * 0.296;
    if (!$value$plusargs("apb_period_ps=%d", apb_period_ps))
      apb_period_ps = 20000;
    if (!$value$plusargs("workload_length=%d", workload_length))
      workload_length = 240;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 20000.0;
    rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    void'(random_word());
    if (!$value$plusargs("apb_phase_ps=%d", apb_phase_ps))
      apb_phase_ps = random_range(100, apb_period_ps - 100);
    apb_period = apb_period_ps / 1000.0;
    apb_phase = apb_phase_ps / 1000.0;
    reset_min = 4.0 * (apb_period > clk_period ? apb_period : clk_period);
    drive_delay = 1.0;
    response_gain_i = random_range(8000, 14000);
    response_gain_q = random_range(-6000, 6000);
    step_name = "start";
    $display("RUN test=%s seed=%0d clk %0.3f ns (high %0.3f ns) apb_pclk %0.3f ns phase %0.3f ns reset %0.1f ns",
             test_name, seed, clk_period, clk_high, apb_period, apb_phase, reset_min);

    fork
      begin
        #(clk_period / 2.0);
        forever begin
          clk = 1;
          #(clk_high);
          clk = 0;
          #(clk_period - clk_high);
        end
      end
      begin
        #(apb_phase);
        forever #(apb_period / 2.0) apb_pclk = ~apb_pclk;
      end
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR watchdog: test %s did not finish in %0.0f us (step %s)", test_name, watchdog_us, step_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // The resets are released for a few cycles before the first reset, so
    // that the synchronized resets inside see a falling edge whatever their
    // start value. Nothing is judged before that reset.
    clk_cycles(3);
    apb_cycles(3);
    off_edges();
    rst_n = 0;
    apb_presetn = 0;
    monitor_on = 1;

    case (test_name)
      "workload":   test_workload();
      "pacing_k2":  test_pacing(2);
      "pacing_k4":  test_pacing(4);
      "bin_clear":  test_bin_clear();
      "ordering":   test_ordering();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "reset_both": test_reset_both();
      "cases": begin
        if (!$value$plusargs("case=%s", cases))
          cases = "tb_smoke";
        name = "";
        for (int i = 0; i <= cases.len(); i++) begin
          if (i == cases.len() || cases[i] == ",") begin
            if (name.len() > 0)
              run_case(name);
            name = "";
          end else begin
            name = {name, cases.substr(i, i)};
          end
        end
      end
      default: fail({"unknown test ", test_name});
    endcase

    $display("SUMMARY test=%s seed=%0d checks=%0d errors=%0d beats=%0d time=%0.1f us",
             test_name, seed, checks, errors, accepted, $realtime / 1000.0);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
