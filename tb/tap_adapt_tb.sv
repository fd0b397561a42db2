`timescale 1ns / 1ps

module tap_adapt_tb;

  import tap_adapt_model_pkg::*;

  typedef enum int {
    STREAM_OFF,
    STREAM_RANDOM,
    STREAM_IMPULSE,
    STREAM_CORRELATED
  } stream_mode_t;

  typedef enum int {
    APB_IDLE,
    APB_SETUP,
    APB_ACCESS
  } apb_state_t;

  typedef struct {
    int id;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  localparam int APB_TIMEOUT = 400;
  localparam int IMPULSE_PERIOD = 128;
  localparam logic [15:0] IMPULSE_REFERENCE = {8'shCE, 8'sd100};
  localparam int IMPULSE_RESIDUAL_I = 300;
  localparam int IMPULSE_RESIDUAL_Q = 200;

  // the odd picosecond keeps pclk edges off every clk edge at both periods in use
  localparam realtime PCLK_OFFSET = 0.173;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic s_ref_tvalid = 1'b0;
  logic [15:0] s_ref_tdata = '0;
  logic s_res_tvalid = 1'b0;
  logic [31:0] s_res_tdata = '0;
  logic [111:0] tap_i;
  logic [111:0] tap_q;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tap_adapt dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_ref_tvalid(s_ref_tvalid),
    .s_ref_tdata(s_ref_tdata),
    .s_res_tvalid(s_res_tvalid),
    .s_res_tdata(s_res_tdata),
    .tap_i(tap_i),
    .tap_q(tap_q),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real clk_period = 1.0;
  real pclk_period = 5.0;
  string test_name = "";
  int seed = 1;
  bit models_ready = 1'b0;
  bit clocks_run = 1'b0;

  tap_adapt_core_model core_model;
  tap_adapt_apb_model apb_model;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  // random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = 32'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // clocks
  initial begin
    wait (clocks_run);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_run);
    #(PCLK_OFFSET);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // stream stimulus
  stream_mode_t stream_mode = STREAM_OFF;
  int ref_percent = 100;
  int res_percent = 100;
  bit valids_matched = 1'b1;
  bit unread_noise = 1'b0;
  int impulse_delay = 0;
  bit lone_reference = 1'b0;
  longint ref_sent = 0;
  longint res_sent = 0;
  logic [15:0] sent_reference [HISTORY_DEPTH];
  int correlation_delay [2] = '{5, 20};
  int correlation_gain_i [2] = '{-2, 0};
  int correlation_gain_q [2] = '{0, 2};

  task automatic set_stream(stream_mode_t mode, int ref_chance, int res_chance, bit matched);
    @(posedge clk);
    stream_mode = mode;
    ref_percent = ref_chance;
    res_percent = res_chance;
    valids_matched = matched;
    ref_sent = 0;
    res_sent = 0;
  endtask

  function automatic logic [31:0] pack_residual(int value_i, int value_q);
    logic [9:0] low;
    logic [9:0] high;
    logic [31:0] word;
    low = 10'(value_i);
    high = 10'(value_q);
    word = {{6{high[9]}}, high, {6{low[9]}}, low};
    if (unread_noise) begin
      word[15:10] = 6'(random_word());
      word[31:26] = 6'(random_word());
    end
    return word;
  endfunction

  function automatic int clamp_residual(int value);
    return value > 511 ? 511 : (value < -512 ? -512 : value);
  endfunction

  function automatic void drive_streams();
    bit ref_valid;
    bit res_valid;
    logic [15:0] reference;
    int residual_i;
    int residual_q;

    ref_valid = 1'b0;
    res_valid = 1'b0;
    if (stream_mode != STREAM_OFF) begin
      ref_valid = random_percent(ref_percent);
      res_valid = valids_matched ? ref_valid : random_percent(res_percent);
    end
    if (lone_reference) begin
      ref_valid = 1'b1;
      res_valid = 1'b0;
      lone_reference = 1'b0;
    end

    reference = 16'(random_word());
    residual_i = random_range(-512, 511);
    residual_q = random_range(-512, 511);
    case (stream_mode)
      STREAM_IMPULSE: begin
        reference = ref_sent % IMPULSE_PERIOD == 0 ? IMPULSE_REFERENCE : 16'h0000;
        residual_i = res_sent % IMPULSE_PERIOD == impulse_delay ? IMPULSE_RESIDUAL_I : 0;
        residual_q = res_sent % IMPULSE_PERIOD == impulse_delay ? IMPULSE_RESIDUAL_Q : 0;
      end
      STREAM_CORRELATED:
        reference = {8'(random_range(-127, 127)), 8'(random_range(-127, 127))};
      default: ;
    endcase

    if (ref_valid) begin
      for (int k = HISTORY_DEPTH - 1; k > 0; k--)
        sent_reference[k] = sent_reference[k - 1];
      sent_reference[0] = reference;
      ref_sent++;
    end

    // residual built from the references as the history will hold them
    if (stream_mode == STREAM_CORRELATED) begin
      residual_i = random_range(-8, 8);
      residual_q = random_range(-8, 8);
      for (int term = 0; term < 2; term++) begin
        logic [15:0] source;
        int source_i;
        int source_q;
        source = sent_reference[correlation_delay[term]];
        source_i = int'($signed(source[7:0]));
        source_q = int'($signed(source[15:8]));
        residual_i += correlation_gain_i[term] * source_i - correlation_gain_q[term] * source_q;
        residual_q += correlation_gain_i[term] * source_q + correlation_gain_q[term] * source_i;
      end
      residual_i = clamp_residual(residual_i);
      residual_q = clamp_residual(residual_q);
    end
    if (res_valid)
      res_sent++;

    s_ref_tvalid = ref_valid;
    s_ref_tdata = ref_valid ? reference : 16'(random_word());
    s_res_tvalid = res_valid;
    s_res_tdata = res_valid ? pack_residual(residual_i, residual_q) : random_word();
  endfunction

  // model steps and port checks
  logic [111:0] previous_tap_i = '0;
  logic [111:0] previous_tap_q = '0;
  bit previous_known = 1'b0;
  longint last_bank_change [BANKS];
  int sweep_samples [$];
  int latency_samples [$];

  always @(posedge clk)
    if (models_ready)
      core_model.clock_edge($realtime, rst_n, s_ref_tvalid, s_ref_tdata, s_res_tvalid, s_res_tdata);

  always @(negedge clk)
    if (models_ready) begin
      check_taps();
      drive_streams();
    end

  always @(negedge rst_n)
    if (models_ready) begin
      core_model.reset_asserted();
      apb_model.core_reset_asserted($realtime);
    end

  always @(negedge presetn)
    if (models_ready)
      apb_model.apb_reset_asserted();

  function automatic void check_taps();
    bit bank_changed [BANKS];

    if (!core_model.codes_known)
      return;
    for (int tap = 0; tap < TAPS; tap++) begin
      logic [6:0] got_i;
      logic [6:0] got_q;
      got_i = tap_i[7 * tap +: 7];
      got_q = tap_q[7 * tap +: 7];
      if (got_i !== 7'(core_model.code_i[tap]) || got_q !== 7'(core_model.code_q[tap]))
        fail($sformatf("tap %0d at %0.3f ns (clk edge %0d): expected I %0d Q %0d, got I %0d Q %0d",
                       tap, core_model.edge_time, core_model.edge_index, core_model.code_i[tap],
                       core_model.code_q[tap], $signed(got_i), $signed(got_q)));
    end

    // update edges seen at the ports
    foreach (bank_changed[b])
      bank_changed[b] = 1'b0;
    for (int tap = 0; tap < TAPS; tap++)
      if (previous_known && (tap_i[7 * tap +: 7] != previous_tap_i[7 * tap +: 7] ||
                             tap_q[7 * tap +: 7] != previous_tap_q[7 * tap +: 7]))
        bank_changed[tap / NUM_LANES] = 1'b1;
    for (int bank = 0; bank < BANKS; bank++)
      if (bank_changed[bank] && core_model.last_update_edge == core_model.edge_index) begin
        window_t done;
        done = core_model.finished[core_model.finished.size() - 1];
        latency_samples.push_back(int'(core_model.edge_index - done.last_edge));
        if (bank == 0 && last_bank_change[0] >= 0)
          sweep_samples.push_back(int'(core_model.edge_index - last_bank_change[0]));
        last_bank_change[bank] = core_model.edge_index;
      end
    previous_tap_i = tap_i;
    previous_tap_q = tap_q;
    previous_known = 1'b1;
  endfunction

  function automatic void restart_measurements();
    sweep_samples.delete();
    latency_samples.delete();
    foreach (last_bank_change[b])
      last_bank_change[b] = -1;
  endfunction

  function automatic int longest_latency();
    int longest;
    longest = 0;
    foreach (latency_samples[k])
      if (latency_samples[k] > longest)
        longest = latency_samples[k];
    return longest;
  endfunction

  function automatic void check_latencies();
    foreach (latency_samples[k])
      if (latency_samples[k] != UPDATE_LATENCY)
        fail($sformatf("update latency %0d clk edges, expected %0d", latency_samples[k], UPDATE_LATENCY));
  endfunction

  // apb master
  apb_state_t apb_state = APB_IDLE;
  apb_request_t apb_queue [$];
  apb_request_t apb_current;
  apb_access_t apb_access;
  int apb_next_id = 0;
  int apb_done_id = -1;
  logic [31:0] result_data [int];
  bit result_error [int];
  bit result_aborted [int];
  int result_waits [int];
  realtime result_time [int];
  bit bus_held = 1'b0;
  logic sampled_pready = 1'b0;
  logic sampled_pslverr = 1'b0;
  logic [31:0] sampled_prdata = '0;

  always @(negedge pclk) begin
    sampled_pready = pready;
    sampled_pslverr = pslverr;
    sampled_prdata = prdata;
    if (models_ready && apb_model.in_reset() && (pready || pslverr || prdata != 0))
      fail($sformatf("APB outputs active at %0.3f ns while the APB domain is in reset", $realtime));
  end

  always @(posedge pclk)
    if (models_ready)
      apb_cycle();

  task automatic apb_cycle();
    bit core_reset_now;

    core_reset_now = apb_model.core_reset_seen();
    case (apb_state)
      APB_SETUP:
        if (!presetn)
          apb_abort();
        else begin
          apb_access.setup_time = $realtime;
          apb_access.core_reset_at_setup = core_reset_now;
          apb_access.core_reset_later = 1'b0;
          apb_access.core_reset_before_done = 1'b0;
          apb_access.core_reset_at_done = core_reset_now;
          apb_access.waits = 0;
          penable <= 1'b1;
          apb_state = APB_ACCESS;
        end
      APB_ACCESS:
        if (!presetn)
          apb_abort();
        else begin
          apb_access.core_reset_later |= core_reset_now;
          apb_access.core_reset_at_done = core_reset_now;
          if (sampled_pready)
            apb_finish();
          else begin
            apb_access.core_reset_before_done |= core_reset_now;
            apb_access.waits++;
            if (apb_access.waits > APB_TIMEOUT)
              fail($sformatf("apb access to 0x%03h at %0.3f ns never completed", apb_access.address, $realtime));
          end
        end
      default: ;
    endcase

    apb_model.pclk_edge($realtime, presetn, rst_n);

    if (apb_state == APB_IDLE) begin
      if (presetn && !apb_model.in_reset() && apb_queue.size() > 0) begin
        apb_current = apb_queue.pop_front();
        apb_access.write = apb_current.write;
        apb_access.address = apb_current.address;
        apb_access.write_data = apb_current.data;
        psel <= 1'b1;
        penable <= 1'b0;
        pwrite <= apb_current.write;
        paddr <= apb_current.address;
        pwdata <= apb_current.write ? apb_current.data : random_word();
        apb_state = APB_SETUP;
      end else if (!bus_held) begin
        psel <= 1'b0;
        penable <= 1'b0;
      end
    end
  endtask

  task automatic apb_finish();
    string reason;

    apb_access.done_time = $realtime;
    reason = apb_model.complete(apb_access, sampled_prdata, sampled_pslverr);
    if (reason != "")
      fail(reason);
    result_data[apb_current.id] = sampled_prdata;
    result_error[apb_current.id] = sampled_pslverr;
    result_aborted[apb_current.id] = 1'b0;
    result_waits[apb_current.id] = apb_access.waits;
    result_time[apb_current.id] = $realtime;
    apb_done_id = apb_current.id;
    apb_state = APB_IDLE;
  endtask

  task automatic apb_abort();
    result_data[apb_current.id] = '0;
    result_error[apb_current.id] = 1'b0;
    result_aborted[apb_current.id] = 1'b1;
    result_waits[apb_current.id] = 0;
    result_time[apb_current.id] = $realtime;
    apb_done_id = apb_current.id;
    apb_state = APB_IDLE;
  endtask

  function automatic int apb_post(bit write, logic [11:0] address, logic [31:0] data);
    apb_request_t request;
    request.id = apb_next_id;
    request.write = write;
    request.address = address;
    request.data = data;
    apb_next_id++;
    apb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic apb_wait(int id);
    wait (apb_done_id >= id);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    int id;
    id = apb_post(1'b1, address, data);
    apb_wait(id);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    int id;
    id = apb_post(1'b0, address, '0);
    apb_wait(id);
    data = result_data[id];
  endtask

  function automatic logic [11:0] grad_address(int tap, bit q_part);
    return ADDR_GRAD + 12'(8 * tap) + (q_part ? 12'h004 : 12'h000);
  endfunction

  function automatic logic [11:0] delay_address(int tap);
    return ADDR_DELAY + 12'(4 * tap);
  endfunction

  function automatic logic [11:0] code_address(int tap);
    return ADDR_CODE + 12'(4 * tap);
  endfunction

  // configuration
  function automatic config_set_t make_config(int window, int holdoff, int step, int deadband,
                                              int shift, bit enable);
    config_set_t setting;
    setting = default_config();
    setting.window = window;
    setting.holdoff = holdoff;
    setting.step = step;
    setting.deadband = deadband;
    setting.dither_shift = shift;
    setting.dither_enable = enable;
    for (int tap = 0; tap < TAPS; tap++)
      setting.delay[tap] = random_range(0, HISTORY_DEPTH - 1);
    return setting;
  endfunction

  task automatic write_config(config_set_t setting);
    int id;
    void'(apb_post(1'b1, ADDR_WINDOW, 32'(setting.window)));
    void'(apb_post(1'b1, ADDR_HOLDOFF, 32'(setting.holdoff)));
    void'(apb_post(1'b1, ADDR_STEP, 32'(setting.step)));
    void'(apb_post(1'b1, ADDR_DEADBAND, 32'(setting.deadband)));
    id = apb_post(1'b1, ADDR_DITHER, {23'b0, setting.dither_enable, 4'b0, 4'(setting.dither_shift)});
    for (int tap = 0; tap < TAPS; tap++)
      id = apb_post(1'b1, delay_address(tap), 32'(setting.delay[tap]));
    apb_wait(id);
  endtask

  task automatic commit_config();
    apb_write(ADDR_COMMIT, 32'h1);
  endtask

  task automatic set_freeze(bit value);
    apb_write(ADDR_CTRL, {31'b0, value});
  endtask

  task automatic start_adapting(config_set_t setting);
    write_config(setting);
    commit_config();
    set_freeze(1'b0);
  endtask

  task automatic read_gradients(int first_tap, int last_tap, output int ids [$]);
    ids.delete();
    for (int tap = first_tap; tap <= last_tap; tap++) begin
      ids.push_back(apb_post(1'b0, grad_address(tap, 1'b0), '0));
      ids.push_back(apb_post(1'b0, grad_address(tap, 1'b1), '0));
    end
    apb_wait(ids[ids.size() - 1]);
  endtask

  task automatic read_codes();
    int id;
    for (int tap = 0; tap < TAPS; tap++)
      id = apb_post(1'b0, code_address(tap), '0);
    apb_wait(id);
  endtask

  task automatic read_status(output logic [31:0] data);
    apb_read(ADDR_STATUS, data);
  endtask

  // random read mix
  task automatic read_random(int count);
    for (int k = 0; k < count; k++) begin
      int tap;
      int id;
      tap = random_range(0, TAPS - 1);
      case (random_range(0, 4))
        0, 1: begin
          void'(apb_post(1'b0, grad_address(tap, 1'b0), '0));
          if (random_percent(70))
            repeat (random_range(0, 6)) @(posedge pclk);
          id = apb_post(1'b0, grad_address(tap, 1'b1), '0);
        end
        2: id = apb_post(1'b0, grad_address(tap, 1'b1), '0);
        3: id = apb_post(1'b0, code_address(tap), '0);
        default: id = apb_post(1'b0, ADDR_STATUS, '0);
      endcase
      apb_wait(id);
      repeat (random_range(0, 12)) @(posedge pclk);
    end
  endtask

  // waits on the model
  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_updates(int count);
    int target;
    target = core_model.windows_updated + count;
    while (core_model.windows_updated < target)
      @(posedge clk);
  endtask

  task automatic wait_sweeps(int count);
    wait_updates(count * BANKS);
  endtask

  task automatic wait_window_sample(int sample);
    while (!(core_model.window_open && core_model.window_count >= sample))
      @(posedge clk);
  endtask

  task automatic wait_bank_start(int bank);
    while (!(core_model.window_open && core_model.current.bank == bank && core_model.window_count < 8))
      @(posedge clk);
  endtask

  // frozen and updates drained
  task automatic wait_frozen();
    while (!core_model.frozen || core_model.in_flight.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_edge(longint target);
    while (core_model.edge_index < target)
      @(posedge clk);
  endtask

  // resets change early in a pclk period, ahead of the negedge sample of the apb outputs
  task automatic to_pclk_phase(real fraction);
    @(posedge pclk);
    #(pclk_period * fraction);
  endtask

  task automatic pulse_core_reset(int pclk_cycles);
    to_pclk_phase(0.2);
    rst_n = 1'b0;
    repeat (pclk_cycles) @(posedge pclk);
    #(pclk_period * 0.3);
    rst_n = 1'b1;
  endtask

  // this reset falls in any pclk phase, so call it only with no apb access in flight
  // the APB domain registers the compute reset at the first pclk edge after it starts
  task automatic wait_core_reset_released();
    @(posedge pclk);
    #(pclk_period * 0.1);
    while (apb_model.core_reset_seen())
      @(posedge pclk);
    #(pclk_period * 0.1);
  endtask

  task automatic core_reset_now(int clk_cycles);
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    repeat (clk_cycles) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    wait_core_reset_released();
  endtask

  task automatic pulse_apb_reset(int pclk_cycles);
    to_pclk_phase(0.2);
    presetn = 1'b0;
    repeat (pclk_cycles) @(posedge pclk);
    #(pclk_period * 0.3);
    presetn = 1'b1;
  endtask

  // the access is dropped at the first pclk edge after presetn rises, while the synchroniser still holds the reset
  task automatic present_in_apb_reset(logic [11:0] address);
    wait (apb_state == APB_IDLE && apb_queue.size() == 0);
    to_pclk_phase(0.2);
    presetn = 1'b0;
    bus_held = 1'b1;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= address;
    @(posedge pclk);
    penable <= 1'b1;
    repeat (3) @(posedge pclk);
    #(pclk_period * 0.3);
    presetn = 1'b1;
    @(posedge pclk);
    psel <= 1'b0;
    penable <= 1'b0;
    bus_held = 1'b0;
  endtask

  // short reset between pclk edges
  task automatic short_core_reset(realtime edge_time);
    int gap_ps;
    gap_ps = 2 * int'($floor((pclk_period - 3.0 * clk_period) * 1000.0 / 4.0));
    if (gap_ps <= 0)
      fail("pclk period too short for a three-cycle reset pulse between its edges");
    #(edge_time + gap_ps / 1000.0 - $realtime);
    rst_n = 1'b0;
    #(3.0 * clk_period);
    rst_n = 1'b1;
  endtask

  // idle bus and acknowledge low, so that a read takes no extra wait states
  task automatic wait_bus_quiet();
    wait (apb_state == APB_IDLE && apb_queue.size() == 0);
    wait_pclk(8);
  endtask

  // pclk cycles after which both clocks return to the same phase
  function automatic int phase_repeat_cycles();
    longint clk_ps;
    longint pclk_ps;
    longint divisor;
    longint remainder;
    longint other;

    clk_ps = 2 * longint'(clk_period * 500.0);
    pclk_ps = 2 * longint'(pclk_period * 500.0);
    divisor = clk_ps;
    other = pclk_ps;
    while (other != 0) begin
      remainder = divisor % other;
      divisor = other;
      other = remainder;
    end
    if (clk_ps / divisor > 2000)
      fail($sformatf("clk and pclk return to the same phase only every %0d pclk cycles", clk_ps / divisor));
    return int'(clk_ps / divisor);
  endfunction

  // an access posted on return is judged at the second pclk edge after, in the clk phase
  // of the edge given, so a compute-domain read takes the wait states of one judged there
  task automatic wait_read_phase(realtime judged_time);
    int cycles;
    int edges;

    cycles = phase_repeat_cycles();
    wait_bus_quiet();
    do begin
      @(posedge pclk);
      edges = int'(($realtime - judged_time) / pclk_period);
    end while ((edges + 2) % cycles != 0);
    #(pclk_period * 0.1);
  endtask

  // rst_n rises and an access is posted to be judged at the given pclk edge after that
  task automatic core_reset_then_access(int judged_edge, bit write, logic [11:0] address,
                                        logic [31:0] data, output int id);
    wait (apb_state == APB_IDLE && apb_queue.size() == 0);
    to_pclk_phase(0.2);
    rst_n = 1'b0;
    wait_pclk(3);
    #(pclk_period * 0.1);
    rst_n = 1'b1;
    repeat (judged_edge - 2) @(posedge pclk);
    #(pclk_period * 0.1);
    id = apb_post(write, address, data);
    apb_wait(id);
  endtask

  task automatic power_on();
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_pclk(6);
    to_pclk_phase(0.3);
    presetn = 1'b1;
    rst_n = 1'b1;
    while (apb_model.in_reset() || apb_model.core_reset_seen() || core_model.in_reset())
      @(posedge pclk);
    wait_pclk(2);
    restart_measurements();
  endtask

  // workload
  realtime power_from = 0;
  realtime power_to = 0;

  task automatic test_workload();
    config_set_t setting;
    logic [31:0] data;

    power_on();
    apb_read(ADDR_HWCFG, data);
    $display("FIGURE lanes %0d", data[7:0]);

    setting = make_config(1024, 64, 1, 1 << 18, 2, 1'b1);
    set_stream(STREAM_RANDOM, 100, 100, 1'b1);
    start_adapting(setting);

    wait_sweeps(1);
    restart_measurements();
    power_from = $realtime;
    for (int sweep = 0; sweep < 3; sweep++) begin
      read_random(4);
      wait_sweeps(1);
    end
    power_to = $realtime;

    check_latencies();
    if (sweep_samples.size() < 2)
      fail($sformatf("only %0d sweeps seen at the ports", sweep_samples.size()));
    foreach (sweep_samples[k])
      if (sweep_samples[k] != BANKS * (setting.window + setting.holdoff))
        fail($sformatf("sweep took %0d cycles, expected %0d", sweep_samples[k],
                       BANKS * (setting.window + setting.holdoff)));
    $display("FIGURE sweep_cycles %0d", sweep_samples[sweep_samples.size() - 1]);
    $display("FIGURE update_latency %0d", longest_latency());
    $display("FIGURE power_from_ns %0d", longint'(power_from));
    $display("FIGURE power_to_ns %0d", longint'(power_to));
  endtask

  task automatic test_idle();
    config_set_t setting;
    logic [31:0] status;
    int started;
    realtime idle_from;
    realtime idle_to;

    power_on();
    setting = make_config(1024, 64, 1, 1 << 18, 2, 1'b1);
    set_stream(STREAM_RANDOM, 100, 100, 1'b1);
    start_adapting(setting);
    wait_sweeps(1);

    set_freeze(1'b1);
    wait_frozen();
    wait_pclk(8);
    read_status(status);
    if (!status[1])
      fail("STATUS.FROZEN clear while frozen");

    started = core_model.windows_started;
    idle_from = $realtime;
    wait_clk(2500);
    idle_to = $realtime;
    if (core_model.windows_started != started)
      fail("a window started while frozen");

    set_freeze(1'b0);
    wait_updates(2);
    check_latencies();
    $display("FIGURE idle_from_ns %0d", longint'(idle_from));
    $display("FIGURE idle_to_ns %0d", longint'(idle_to));
  endtask

  // delays
  task automatic check_impulse(int delay, config_set_t setting);
    int ids [$];

    set_freeze(1'b1);
    wait_frozen();
    impulse_delay = delay;
    set_stream(STREAM_IMPULSE, 100, 100, 1'b1);
    setting.holdoff = 16;
    write_config(setting);
    commit_config();
    set_freeze(1'b0);
    wait_sweeps(1);
    set_freeze(1'b1);
    wait_frozen();

    read_gradients(0, TAPS - 1, ids);
    for (int tap = 0; tap < TAPS; tap++) begin
      bit nonzero;
      nonzero = result_data[ids[2 * tap]] != 0 || result_data[ids[2 * tap + 1]] != 0;
      if (nonzero != (setting.delay[tap] == delay))
        fail($sformatf("impulse at delay %0d: tap %0d with delay %0d has gradient I 0x%08h Q 0x%08h",
                       delay, tap, setting.delay[tap], result_data[ids[2 * tap]], result_data[ids[2 * tap + 1]]));
    end
  endtask

  task automatic test_delays();
    config_set_t setting;
    int ids [$];
    int pattern [TAPS] = '{0, 1, 31, 63, 2, 30, 32, 62, 63, 31, 1, 0, 17, 46, 5, 58};
    int impulse_pattern [TAPS] = '{0, 1, 31, 63, 2, 30, 32, 62, 3, 4, 5, 6, 7, 8, 9, 10};

    power_on();
    setting = make_config(256, 64, 2, 0, 0, 1'b0);
    foreach (pattern[tap])
      setting.delay[tap] = pattern[tap];
    set_stream(STREAM_RANDOM, 100, 100, 1'b1);
    start_adapting(setting);
    wait_sweeps(2);
    read_random(6);
    set_freeze(1'b1);
    wait_frozen();
    read_gradients(0, TAPS - 1, ids);
    read_codes();

    setting.holdoff = 255;
    foreach (pattern[tap])
      setting.delay[tap] = pattern[(tap + 5) % TAPS];
    write_config(setting);
    commit_config();
    set_freeze(1'b0);
    wait_sweeps(2);
    set_freeze(1'b1);
    wait_frozen();
    read_gradients(0, TAPS - 1, ids);

    foreach (impulse_pattern[tap])
      setting.delay[tap] = impulse_pattern[tap];
    check_impulse(0, setting);
    check_impulse(HISTORY_DEPTH - 1, setting);
    check_latencies();
  endtask

  // update latency
  task automatic test_latency();
    config_set_t setting;
    int ids [$];
    int holdoffs [5] = '{0, 1, 3, 64, 255};

    power_on();
    setting = make_config(256, 0, 1, 0, 0, 1'b0);
    set_stream(STREAM_RANDOM, 100, 100, 1'b1);
    start_adapting(setting);
    foreach (holdoffs[k]) begin
      int first_tap;
      apb_write(ADDR_HOLDOFF, 32'(holdoffs[k]));
      commit_config();
      wait_updates(3);
      first_tap = random_range(0, 3) * 4;
      read_gradients(first_tap, first_tap + 3, ids);
    end

    // freeze in the middle of a window and just before its end
    wait_window_sample(128);
    set_freeze(1'b1);
    wait_frozen();
    read_gradients(0, TAPS - 1, ids);
    set_freeze(1'b0);
    wait_window_sample(setting.window - 6);
    set_freeze(1'b1);
    wait_frozen();
    set_freeze(1'b0);
    wait_updates(2);
    if (latency_samples.size() < 12)
      fail($sformatf("only %0d updates seen at the ports", latency_samples.size()));
    check_latencies();
  endtask

  // freeze
  task automatic test_freeze();
    config_set_t setting;
    int ids [$];
    int started;
    logic [31:0] data;

    power_on();
    setting = make_config(1024, 64, 2, 1 << 16, 0, 1'b0);
    set_stream(STREAM_RANDOM, 100, 100, 1'b1);
    start_adapting(setting);
    wait_updates(1);

    // freeze at sample 500, refill after release
    wait_window_sample(500);
    set_freeze(1'b1);
    wait_frozen();
    read_gradients(0, TAPS - 1, ids);
    set_stream(STREAM_RANDOM, 60, 80, 1'b0);
    wait_clk(400);
    set_stream(STREAM_RANDOM, 100, 100, 1'b1);
    started = core_model.windows_started;
    set_freeze(1'b0);
    while (core_model.windows_started == started)
      @(posedge clk);
    set_freeze(1'b1);
    wait_frozen();
    read_gradients(0, TAPS - 1, ids);

    // a short freeze inside a long hold-off
    setting.holdoff = 255;
    setting.window = 256;
    write_config(setting);
    commit_config();
    set_freeze(1'b0);
    wait_updates(2);
    set_freeze(1'b1);
    wait_clk(30);
    set_freeze(1'b0);
    wait_updates(2);

    // apb reset in the middle of a window
    setting.window = 1024;
    setting.holdoff = 64;
    write_config(setting);
    commit_config();
    wait_updates(2);
    wait_window_sample(500);
    pulse_apb_reset(4);
    wait_frozen();
    apb_read(ADDR_CTRL, data);
    read_gradients(0, TAPS - 1, ids);
    setting.step = 3;
    write_config(setting);
    commit_config();
    set_freeze(1'b0);
    wait_updates(2);
    check_latencies();
  endtask

  // compute reset
  task automatic test_core_reset();
    config_set_t first;
    config_set_t second;
    int ids [$];
    int started;
    int id;
    int refused;
    int held_write;
    int waits;
    int taken;
    realtime judged;
    logic [11:0] load_reads [2];
    logic [31:0] data;
    logic [31:0] status;
    longint held_q;
    log_entry_t candidates [$];
    bit matched;

    power_on();
    first = make_config(256, 16, 3, 0, 0, 1'b0);
    second = make_config(256, 40, 6, 1 << 12, 1, 1'b1);
    set_stream(STREAM_RANDOM, 100, 100, 1'b1);
    start_adapting(first);
    wait_updates(3);

    // uncommitted staging, mid-window reset
    write_config(second);
    wait_window_sample(100);
    fork
      pulse_core_reset(6);
    join_none
    while (!core_model.in_reset())
      @(posedge clk);
    wait_pclk(4);
    for (int k = 0; k < 10; k++)
      id = apb_post(1'b0, k % 3 == 2 ? code_address(k) : grad_address(k, k % 3 == 1), '0);
    apb_wait(id);
    read_gradients(0, TAPS - 1, ids);
    foreach (ids[k])
      if (result_data[ids[k]] != 0 || result_error[ids[k]])
        fail($sformatf("gradient read after a compute reset returned 0x%08h, pslverr %0b",
                       result_data[ids[k]], result_error[ids[k]]));

    started = core_model.windows_started;
    wait_clk(1200);
    read_status(status);
    if (status[0] || core_model.windows_started != started)
      fail("adaptation resumed after a compute reset without a commit");
    commit_config();
    wait_updates(3);

    // reset cuts a read and a commit
    id = apb_post(1'b0, grad_address(4, 1'b0), '0);
    wait (apb_state == APB_ACCESS && apb_current.id == id);
    #(0.2 * pclk_period);
    rst_n = 1'b0;
    wait_pclk(3);
    #(0.3 * pclk_period);
    rst_n = 1'b1;
    apb_wait(id);
    if (!result_error[id] || result_data[id] != 0)
      fail($sformatf("read cut by a compute reset: pslverr %0b data 0x%08h", result_error[id], result_data[id]));
    wait_core_reset_released();
    commit_config();
    wait_updates(2);
    id = apb_post(1'b1, ADDR_COMMIT, 32'h1);
    held_write = apb_post(1'b1, ADDR_STEP, 32'h2);
    apb_wait(id);
    pulse_core_reset(3);
    apb_wait(held_write);
    wait_core_reset_released();

    // commit at a reset's first edge
    id = apb_post(1'b1, ADDR_COMMIT, 32'h1);
    wait (apb_state == APB_SETUP && apb_current.id == id);
    #(0.2 * pclk_period);
    rst_n = 1'b0;
    wait_pclk(3);
    #(0.3 * pclk_period);
    rst_n = 1'b1;
    apb_wait(id);
    if (result_error[id])
      fail("commit judged at the edge that set CORE_RESET completed with pslverr");
    wait_core_reset_released();
    wait_pclk(4);
    id = apb_post(1'b0, ADDR_STATUS, 32'h0);
    apb_wait(id);
    if (result_data[id][0])
      fail("commit cancelled by a compute reset was taken");
    commit_config();
    wait_updates(2);

    // reset while frozen or updating
    set_freeze(1'b1);
    wait_frozen();
    core_reset_now(4);
    commit_config();
    set_freeze(1'b0);
    wait_updates(2);
    for (int lag = 1; lag < UPDATE_LATENCY; lag += 2) begin
      while (core_model.in_flight.size() == 0)
        @(posedge clk);
      wait_edge(core_model.in_flight[0].last_edge + lag);
      core_reset_now(2);
      commit_config();
      wait_updates(2);
    end
    wait_updates(1);
    wait_clk(20);
    core_reset_now(3);
    commit_config();
    wait_updates(2);

    // held pair released by a compute reset
    apb_read(grad_address(2, 1'b0), data);
    held_q = core_model.gradient_now(2, 1'b1);
    pulse_core_reset(3);
    wait_core_reset_released();
    apb_read(grad_address(2, 1'b1), data);
    if (data != 0)
      fail($sformatf("GRAD_Q[2] after a compute reset returned 0x%08h (held 0x%08h)", data, 32'(held_q)));
    commit_config();
    wait_updates(2);

    // short reset cuts a commit
    id = apb_post(1'b1, ADDR_COMMIT, 32'h1);
    refused = apb_post(1'b1, ADDR_COMMIT, 32'h1);
    apb_wait(id);
    short_core_reset(result_time[id]);
    void'(apb_post(1'b0, grad_address(0, 1'b0), '0));
    void'(apb_post(1'b0, code_address(0), '0));
    void'(apb_post(1'b0, grad_address(1, 1'b0), '0));
    id = apb_post(1'b0, ADDR_STATUS, '0);
    apb_wait(id);
    if (!result_error[refused])
      fail("commit written while the compute domain was in reset completed without pslverr");
    started = core_model.windows_started;
    wait_clk(800);
    wait_pclk(20);
    read_status(status);
    if (status[3] || core_model.windows_started != started ||
        status[0] != core_model.config_valid)
      fail($sformatf("after a commit cut by a compute reset STATUS is 0x%08h", status));
    commit_config();
    wait_updates(2);

    // reset in the last cycle of a read
    // rst_n falls in the cycle that ends with the load of the holding register, so the
    // APB domain sees the reset first in the one cycle between that load and the response
    load_reads[0] = grad_address(6, 1'b0);
    load_reads[1] = code_address(9);
    foreach (load_reads[k]) begin
      wait_bus_quiet();
      id = apb_post(1'b0, load_reads[k], '0);
      apb_wait(id);
      judged = apb_access.setup_time;
      waits = result_waits[id];
      if (result_error[id] || waits < 2)
        fail($sformatf("read of 0x%03h took %0d wait states, pslverr %0b", load_reads[k], waits, result_error[id]));
      wait_read_phase(judged);
      id = apb_post(1'b0, load_reads[k], '0);
      wait (apb_state == APB_ACCESS && apb_current.id == id);
      if (int'((apb_access.setup_time - judged) / pclk_period) % phase_repeat_cycles() != 0)
        fail("read judged out of phase with the one before it");
      repeat (waits - 2) @(posedge pclk);
      #(0.2 * pclk_period);
      rst_n = 1'b0;
      wait_pclk(3);
      #(0.3 * pclk_period);
      rst_n = 1'b1;
      apb_wait(id);
      if (!result_error[id] || result_data[id] != 0 || result_waits[id] != waits)
        fail($sformatf("read of 0x%03h cut in its last cycle: pslverr %0b data 0x%08h after %0d wait states (%0d)",
                       load_reads[k], result_error[id], result_data[id], result_waits[id], waits));
      wait_core_reset_released();
      id = apb_post(1'b0, grad_address(6, 1'b1), '0);
      apb_wait(id);
      if (result_waits[id] == 0 || result_data[id] != 0)
        fail($sformatf("GRAD_Q[6] after a read cut in its last cycle: 0x%08h after %0d wait states",
                       result_data[id], result_waits[id]));
      commit_config();
      wait_updates(1);
    end

    // reset seen first at the response edge
    // rst_n falls in the cycle after the load, so CORE_RESET is set at the edge that raises
    // pready and the read completes with the data loaded before the reset
    foreach (load_reads[k]) begin
      // a full sweep, so that both reads have data to return
      wait_updates(BANKS);
      wait_bus_quiet();
      id = apb_post(1'b0, load_reads[k], '0);
      apb_wait(id);
      judged = apb_access.setup_time;
      waits = result_waits[id];
      if (result_error[id] || waits < 2)
        fail($sformatf("read of 0x%03h took %0d wait states, pslverr %0b", load_reads[k], waits, result_error[id]));
      wait_read_phase(judged);
      id = apb_post(1'b0, load_reads[k], '0);
      wait (apb_state == APB_ACCESS && apb_current.id == id);
      if (int'((apb_access.setup_time - judged) / pclk_period) % phase_repeat_cycles() != 0)
        fail("read judged out of phase with the one before it");
      repeat (waits - 1) @(posedge pclk);
      #(0.2 * pclk_period);
      rst_n = 1'b0;
      if (k == 0)
        core_model.gradient_candidates(6, apb_access.setup_time, $realtime, candidates);
      else
        core_model.code_candidates(9, apb_access.setup_time, $realtime, candidates);
      wait_pclk(3);
      #(0.3 * pclk_period);
      rst_n = 1'b1;
      apb_wait(id);
      matched = 1'b0;
      foreach (candidates[j])
        if (result_data[id] === (k == 0 ? 32'(candidates[j].value_i) :
                                 code_word(int'(candidates[j].value_i), int'(candidates[j].value_q))))
          matched = 1'b1;
      if (result_error[id] || !matched || result_waits[id] != waits)
        fail($sformatf("read of 0x%03h with CORE_RESET set at its response edge: pslverr %0b data 0x%08h after %0d wait states (%0d)",
                       load_reads[k], result_error[id], result_data[id], result_waits[id], waits));
      wait_core_reset_released();
      id = apb_post(1'b0, grad_address(6, 1'b1), '0);
      apb_wait(id);
      if (result_waits[id] == 0 || result_data[id] != 0)
        fail($sformatf("GRAD_Q[6] after a read with CORE_RESET set at its response edge: 0x%08h after %0d wait states",
                       result_data[id], result_waits[id]));
      commit_config();
    end
    wait_updates(1);

    // accesses at the end of CORE_RESET
    core_reset_then_access(2, 1'b0, grad_address(3, 1'b0), '0, id);
    if (!result_error[id] || result_data[id] != 0)
      fail($sformatf("read judged at the last edge of CORE_RESET: pslverr %0b data 0x%08h", result_error[id],
                     result_data[id]));
    core_reset_then_access(3, 1'b0, grad_address(3, 1'b0), '0, id);
    if (result_error[id] || result_waits[id] == 0 || result_data[id] != 0)
      fail($sformatf("read judged at the first edge after CORE_RESET: pslverr %0b data 0x%08h after %0d wait states",
                     result_error[id], result_data[id], result_waits[id]));
    taken = core_model.commits_taken;
    core_reset_then_access(3, 1'b1, ADDR_COMMIT, 32'h1, id);
    if (result_error[id])
      fail("commit judged at the first edge after CORE_RESET completed with pslverr");
    wait_updates(2);
    if (core_model.commits_taken != taken + 1)
      fail("commit judged at the first edge after CORE_RESET was not taken");
    check_latencies();
  endtask

  // apb reset
  task automatic test_apb_reset();
    config_set_t first;
    config_set_t second;
    config_set_t third;
    int id;
    int ids [$];
    int updated;
    int waits;
    int after;
    realtime judged;
    logic [11:0] next_address;
    logic [31:0] status;
    logic [31:0] data;

    power_on();
    first = make_config(512, 32, 2, 0, 0, 1'b0);
    second = make_config(512, 32, 4, 1 << 14, 3, 1'b1);
    third = make_config(256, 8, 5, 0, 0, 1'b0);
    set_stream(STREAM_RANDOM, 100, 100, 1'b1);
    start_adapting(first);
    wait_updates(2);

    // reset in an access phase
    id = apb_post(1'b0, ADDR_CTRL, '0);
    wait (apb_state == APB_ACCESS && apb_current.id == id);
    #(0.2 * pclk_period);
    presetn = 1'b0;
    wait_pclk(4);
    #(pclk_period * 0.3);
    presetn = 1'b1;
    if (!result_aborted[id])
      fail("register read completed although an APB reset began in its access phase");
    start_adapting(first);
    wait_updates(2);

    // reset during a gradient read
    wait_window_sample(100);
    id = apb_post(1'b0, grad_address(5, 1'b0), '0);
    wait (apb_state == APB_ACCESS && apb_current.id == id);
    updated = core_model.windows_updated;
    #(0.2 * pclk_period);
    presetn = 1'b0;
    wait_pclk(4);
    #(0.3 * pclk_period);
    presetn = 1'b1;
    if (!result_aborted[id])
      fail("read in flight completed although an APB reset began in its access phase");
    void'(apb_post(1'b0, ADDR_CTRL, '0));
    void'(apb_post(1'b0, ADDR_WINDOW, '0));
    void'(apb_post(1'b0, delay_address(3), '0));
    void'(apb_post(1'b0, grad_address(5, 1'b0), '0));
    void'(apb_post(1'b0, grad_address(5, 1'b1), '0));
    id = apb_post(1'b0, ADDR_STATUS, '0);
    apb_wait(id);
    wait_frozen();
    if (core_model.windows_updated != updated + 1)
      fail("the window in progress at the APB reset was not updated exactly once");
    wait_pclk(8);
    read_status(status);
    if (!status[1])
      fail("STATUS.FROZEN clear after an APB reset");

    // held pair, another tap presented during a reset
    apb_read(grad_address(6, 1'b0), data);
    present_in_apb_reset(grad_address(13, 1'b0));
    id = apb_post(1'b0, grad_address(6, 1'b1), '0);
    apb_wait(id);
    if (result_waits[id] == 0)
      fail("GRAD_Q read after an APB reset completed without a handshake");

    // reset during a commit handshake
    start_adapting(second);
    wait_updates(2);
    write_config(third);
    id = apb_post(1'b1, ADDR_COMMIT, 32'h1);
    apb_wait(id);
    #(1.2 * pclk_period);
    presetn = 1'b0;
    wait_pclk(4);
    #(pclk_period * 0.3);
    presetn = 1'b1;
    void'(apb_post(1'b0, ADDR_STEP, '0));
    id = apb_post(1'b0, grad_address(9, 1'b0), '0);
    apb_wait(id);
    wait_frozen();
    read_gradients(8, 11, ids);

    // resume on the taken set
    set_freeze(1'b0);
    wait_updates(3);
    if (core_model.finished[core_model.finished.size() - 1].setting.step != third.step)
      fail("the commit cut by the APB reset was not taken");

    // reset in every cycle of a read
    wait_bus_quiet();
    id = apb_post(1'b0, grad_address(10, 1'b0), '0);
    apb_wait(id);
    judged = apb_access.setup_time;
    waits = result_waits[id];
    for (int offset = 0; offset <= waits + 1; offset++) begin
      wait_read_phase(judged);
      id = apb_post(1'b0, grad_address(10, 1'b0), '0);
      wait (apb_state == APB_SETUP && apb_current.id == id);
      repeat (offset) @(posedge pclk);
      #(0.2 * pclk_period);
      presetn = 1'b0;
      wait_pclk(4);
      #(0.3 * pclk_period);
      presetn = 1'b1;
      next_address = offset % 2 == 0 ? code_address(offset) : grad_address(10, 1'b1);
      after = apb_post(1'b0, next_address, '0);
      apb_wait(after);
      if (!result_aborted[id])
        fail($sformatf("gradient read completed although an APB reset began %0d cycles into it", offset));
      if (result_error[after] || result_waits[after] == 0)
        fail($sformatf("read of 0x%03h after an APB reset: pslverr %0b after %0d wait states", next_address,
                       result_error[after], result_waits[after]));
    end
    set_freeze(1'b0);
    wait_updates(2);
    check_latencies();
  endtask

  // commit timing around a bank switch
  task automatic commit_near(int offset);
    longint last_edge;
    int lead;
    int id;

    wait_bank_start(0);
    last_edge = core_model.current.first_edge + core_model.current.setting.window - 1;
    lead = int'($ceil(2.5 * pclk_period / clk_period)) + COMMIT_EDGES;
    wait_edge(last_edge + offset - lead);
    id = apb_post(1'b1, ADDR_COMMIT, 32'h1);
    apb_wait(id);
    wait_updates(2);
  endtask

  task automatic test_commit();
    config_set_t setting [2];
    int holdoffs [3] = '{0, 5, 64};
    int offsets [6] = '{-8, -3, 0, 2, 4, 9};
    int id;
    int late;
    int which;
    int taken;
    int status_read;

    power_on();
    setting[0] = make_config(256, 0, 1, 0, 0, 1'b0);
    setting[1] = make_config(256, 0, 5, 1 << 19, 3, 1'b1);
    set_stream(STREAM_RANDOM, 100, 100, 1'b1);
    start_adapting(setting[0]);
    which = 0;
    foreach (holdoffs[h])
      foreach (offsets[k]) begin
        which = 1 - which;
        setting[which].holdoff = holdoffs[h];
        wait_bank_start(BANKS - 1);
        void'(apb_post(1'b1, ADDR_HOLDOFF, 32'(holdoffs[h])));
        void'(apb_post(1'b1, ADDR_STEP, 32'(setting[which].step)));
        void'(apb_post(1'b1, ADDR_DEADBAND, 32'(setting[which].deadband)));
        void'(apb_post(1'b1, ADDR_DITHER, {23'b0, setting[which].dither_enable, 4'b0,
                                           4'(setting[which].dither_shift)}));
        for (int tap = NUM_LANES; tap < 2 * NUM_LANES; tap++)
          id = apb_post(1'b1, delay_address(tap), 32'(setting[which].delay[tap]));
        apb_wait(id);
        commit_near(offsets[k]);
      end

    // commits around staging writes
    wait_bank_start(1);
    taken = core_model.commits_taken;
    void'(apb_post(1'b1, ADDR_STEP, 32'h3));
    void'(apb_post(1'b1, ADDR_COMMIT, 32'h1));
    late = apb_post(1'b1, ADDR_STEP, 32'h6);
    void'(apb_post(1'b1, delay_address(0), 32'd63));
    id = apb_post(1'b1, ADDR_COMMIT, 32'h1);
    void'(apb_post(1'b1, ADDR_DEADBAND, 32'd100));
    id = apb_post(1'b0, ADDR_STEP, '0);
    apb_wait(id);
    if (result_waits[late] == 0)
      fail("staging write behind a commit did not wait");
    wait_updates(2);

    // busy status, then two commits
    void'(apb_post(1'b1, ADDR_COMMIT, 32'h1));
    status_read = apb_post(1'b0, ADDR_STATUS, '0);
    apb_wait(status_read);
    if (!result_data[status_read][3])
      fail("STATUS.COMMIT_BUSY clear right after a commit");
    wait_pclk(20);
    void'(apb_post(1'b1, ADDR_COMMIT, 32'h1));
    late = apb_post(1'b1, ADDR_COMMIT, 32'h1);
    apb_wait(late);
    if (result_waits[late] == 0)
      fail("commit behind a commit did not wait");
    wait_updates(2);
    if (core_model.commits_taken != taken + 5)
      fail("back-to-back commits were not all taken");
    check_latencies();
  endtask

  // readback
  task automatic test_readback();
    config_set_t setting;
    int steps;
    int straddles;

    power_on();
    setting = make_config(256, 0, 1, 0, 0, 1'b0);
    set_stream(STREAM_RANDOM, 100, 100, 1'b1);
    start_adapting(setting);
    wait_updates(2);

    // I read around capture, then Q
    steps = int'($ceil(5.0 * pclk_period / clk_period));
    straddles = 0;
    for (int step = 0; step < steps; step++) begin
      int bank;
      int tap;
      int read_i;
      int read_q;
      longint capture_edge;
      log_entry_t prior [$];

      bank = step % BANKS;
      tap = bank * NUM_LANES + (step / BANKS) % NUM_LANES;
      wait_bank_start(bank);
      capture_edge = core_model.current.first_edge + setting.window - 1 + CAPTURE_LATENCY;
      wait_edge(capture_edge - int'($ceil(4.0 * pclk_period / clk_period)) + step);
      core_model.gradient_candidates(tap, $realtime, $realtime, prior);
      read_i = apb_post(1'b0, grad_address(tap, 1'b0), '0);
      read_q = apb_post(1'b0, grad_address(tap, 1'b1), '0);
      apb_wait(read_q);
      if (prior.size() == 1 && result_data[read_i] == 32'(prior[0].value_i) &&
          core_model.gradient_now(tap, 1'b0) != prior[0].value_i &&
          core_model.gradient_log[tap][core_model.gradient_log[tap].size() - 1].stamp < result_time[read_q])
        straddles++;
    end
    $display("note: %0d of %0d I and Q pairs straddled a capture", straddles, steps);
    if (straddles == 0)
      fail("no I and Q pair straddled a capture");

    // randomized over many sweeps
    setting.holdoff = 7;
    apb_write(ADDR_HOLDOFF, 32'(setting.holdoff));
    commit_config();
    for (int sweep = 0; sweep < 6; sweep++) begin
      read_random(12);
      wait_sweeps(1);
    end
    check_latencies();
  endtask

  // apb errors and reset values
  task automatic test_apb_errors();
    logic [11:0] unmapped [10] = '{12'h024, 12'h028, 12'h03C, 12'h080, 12'h0FC, 12'h1C0, 12'h1FC,
                                   12'h200, 12'h800, 12'hFFC};
    logic [11:0] misaligned [6] = '{12'h001, 12'h006, 12'h013, 12'h042, 12'h103, 12'h181};
    logic [11:0] read_only [5] = '{ADDR_HWCFG, ADDR_STATUS, 12'h100, 12'h17C, 12'h18C};
    logic [31:0] bad_windows [5] = '{32'd255, 32'd4097, 32'd0, 32'd8191, 32'hFFFF_FFFF};
    logic [31:0] good_windows [3] = '{32'd256, 32'd4096, 32'd1000};
    int ids [$];
    int refused [$];
    int id;
    logic [31:0] status;
    config_set_t setting;

    power_on();

    // reset values, every register
    void'(apb_post(1'b0, ADDR_HWCFG, '0));
    void'(apb_post(1'b0, ADDR_CTRL, '0));
    void'(apb_post(1'b0, ADDR_STATUS, '0));
    void'(apb_post(1'b0, ADDR_COMMIT, '0));
    for (logic [11:0] address = ADDR_WINDOW; address <= ADDR_DITHER; address += 4)
      void'(apb_post(1'b0, address, '0));
    for (int tap = 0; tap < TAPS; tap++)
      void'(apb_post(1'b0, delay_address(tap), '0));
    read_gradients(0, TAPS - 1, ids);
    read_codes();

    // masks of the writable fields
    for (logic [11:0] address = ADDR_HOLDOFF; address <= ADDR_DITHER; address += 4) begin
      void'(apb_post(1'b1, address, 32'hFFFF_FFFF));
      void'(apb_post(1'b0, address, '0));
    end
    void'(apb_post(1'b1, delay_address(7), 32'hFFFF_FFFF));
    void'(apb_post(1'b0, delay_address(7), '0));
    void'(apb_post(1'b1, ADDR_CTRL, 32'hFFFF_FFFE));
    void'(apb_post(1'b0, ADDR_CTRL, '0));
    void'(apb_post(1'b1, ADDR_CTRL, 32'hFFFF_FFFF));
    id = apb_post(1'b1, ADDR_COMMIT, 32'h0);
    apb_wait(id);

    // refused addresses and values
    foreach (bad_windows[k]) begin
      refused.push_back(apb_post(1'b1, ADDR_WINDOW, bad_windows[k]));
      void'(apb_post(1'b0, ADDR_WINDOW, '0));
    end
    foreach (good_windows[k]) begin
      void'(apb_post(1'b1, ADDR_WINDOW, good_windows[k]));
      void'(apb_post(1'b0, ADDR_WINDOW, '0));
    end
    foreach (unmapped[k]) begin
      refused.push_back(apb_post(1'b1, unmapped[k], random_word()));
      refused.push_back(apb_post(1'b0, unmapped[k], '0));
    end
    foreach (misaligned[k]) begin
      refused.push_back(apb_post(1'b1, misaligned[k], random_word()));
      refused.push_back(apb_post(1'b0, misaligned[k], '0));
    end
    foreach (read_only[k]) begin
      refused.push_back(apb_post(1'b1, read_only[k], random_word()));
      void'(apb_post(1'b0, read_only[k], '0));
    end
    for (logic [11:0] address = ADDR_HWCFG; address <= ADDR_DITHER; address += 4)
      id = apb_post(1'b0, address, '0);
    for (int tap = 0; tap < TAPS; tap++)
      id = apb_post(1'b0, delay_address(tap), '0);
    apb_wait(id);
    foreach (refused[k])
      if (!result_error[refused[k]])
        fail($sformatf("access %0d of the refused set completed without pslverr", k));

    // accesses during compute reset
    fork
      pulse_core_reset(24);
    join_none
    while (!apb_model.core_reset_seen())
      @(posedge pclk);
    wait_pclk(6);
    ids.delete();
    ids.push_back(apb_post(1'b0, grad_address(3, 1'b0), '0));
    ids.push_back(apb_post(1'b0, grad_address(3, 1'b1), '0));
    ids.push_back(apb_post(1'b0, code_address(5), '0));
    ids.push_back(apb_post(1'b1, ADDR_COMMIT, 32'h1));
    void'(apb_post(1'b1, delay_address(2), 32'd7));
    void'(apb_post(1'b0, delay_address(2), '0));
    void'(apb_post(1'b1, ADDR_CTRL, 32'h0));
    void'(apb_post(1'b0, ADDR_CTRL, '0));
    id = apb_post(1'b0, ADDR_STATUS, '0);
    apb_wait(id);
    if (!result_data[id][4])
      fail("STATUS.CORE_RESET clear during a compute reset");
    foreach (ids[k])
      if (!result_error[ids[k]] || (k < 3 && result_data[ids[k]] != 0))
        fail($sformatf("access %0d during a compute reset: pslverr %0b data 0x%08h", k,
                       result_error[ids[k]], result_data[ids[k]]));
    wait_core_reset_released();
    wait_pclk(10);
    read_status(status);
    if (status[0] || status[4])
      fail($sformatf("STATUS 0x%08h after a commit refused in reset", status));

    // the block still adapts
    setting = make_config(256, 4, 2, 0, 0, 1'b0);
    set_stream(STREAM_RANDOM, 100, 100, 1'b1);
    start_adapting(setting);
    wait_updates(2);
    read_gradients(0, 3, ids);
    void'(apb_post(1'b1, 12'h104, 32'h1234));
    void'(apb_post(1'b1, code_address(1), 32'h1));
    id = apb_post(1'b0, code_address(1), '0);
    apb_wait(id);
    check_latencies();
  endtask

  // code saturation, deadband and dither
  task automatic test_codes_dither();
    config_set_t setting;
    int shifts [6] = '{0, 4, 7, 10, 13, 15};
    int tap_a;
    int tap_b;
    logic [31:0] data;
    bit seen_down [TAPS][2];
    bit seen_up [TAPS][2];

    power_on();

    // zero step, both gradient signs
    setting = make_config(256, 16, 0, 1000000, 0, 1'b0);
    foreach (setting.delay[tap])
      setting.delay[tap] = correlation_delay[tap % 2];
    correlation_gain_i = '{1, -1};
    correlation_gain_q = '{1, -1};
    set_stream(STREAM_CORRELATED, 100, 100, 1'b1);
    start_adapting(setting);
    wait_sweeps(1);
    foreach (setting.delay[tap])
      setting.delay[tap] = correlation_delay[1 - tap % 2];
    write_config(setting);
    commit_config();
    wait_updates(BANKS + 1);

    foreach (core_model.finished[k]) begin
      window_t done;
      done = core_model.finished[k];
      for (int lane = 0; lane < NUM_LANES; lane++)
        for (int part = 0; part < 2; part++) begin
          int tap;
          longint sum;
          longint limit;
          tap = done.bank * NUM_LANES + lane;
          sum = part == 0 ? done.sum_i[lane] : done.sum_q[lane];
          limit = threshold(done.setting, done.lfsr_state, 2 * lane + part);
          seen_down[tap][part] |= sum > limit;
          seen_up[tap][part] |= sum < -limit;
        end
    end
    for (int tap = 0; tap < TAPS; tap++)
      for (int part = 0; part < 2; part++)
        if (!seen_down[tap][part] || !seen_up[tap][part])
          fail($sformatf("tap %0d %s did not pass its threshold both ways at zero step", tap, part == 0 ? "I" : "Q"));

    // to the limits and held there
    setting = make_config(256, 16, 7, 1000000, 0, 1'b0);
    tap_a = 0;
    tap_b = 9;
    for (int tap = 0; tap < TAPS; tap++)
      while (setting.delay[tap] == correlation_delay[0] || setting.delay[tap] == correlation_delay[1])
        setting.delay[tap] = random_range(0, HISTORY_DEPTH - 1);
    setting.delay[tap_a] = correlation_delay[0];
    setting.delay[tap_b] = correlation_delay[1];
    correlation_gain_i = '{-2, 0};
    correlation_gain_q = '{0, 2};
    write_config(setting);
    commit_config();
    wait_sweeps(11);
    if (core_model.code_i[tap_a] != 63 || core_model.code_q[tap_b] != -64)
      fail($sformatf("codes did not reach the limits: tap %0d I %0d, tap %0d Q %0d", tap_a,
                     core_model.code_i[tap_a], tap_b, core_model.code_q[tap_b]));
    wait_sweeps(1);
    apb_read(code_address(tap_a), data);
    if (data[7:0] != 8'h3F)
      fail($sformatf("CODE[%0d] 0x%08h at the upper limit", tap_a, data));
    apb_read(code_address(tap_b), data);
    if (data[15:8] != 8'hC0)
      fail($sformatf("CODE[%0d] 0x%08h at the lower limit", tap_b, data));

    // dither scalings, reversed correlation
    correlation_gain_i = '{2, 0};
    correlation_gain_q = '{0, -2};
    foreach (shifts[k]) begin
      setting.dither_enable = 1'b1;
      setting.dither_shift = shifts[k];
      setting.deadband = k % 2 == 0 ? 0 : 1000000;
      setting.step = k == 2 ? 0 : random_range(1, 7);
      write_config(setting);
      commit_config();
      wait_sweeps(1);
    end

    // longest window
    setting.dither_enable = 1'b0;
    setting.window = 4096;
    setting.deadband = 50000000;
    setting.dither_shift = 10;
    setting.step = 4;
    write_config(setting);
    commit_config();
    wait_updates(2);
    check_latencies();
  endtask

  // stream gaps
  task automatic test_gaps();
    config_set_t setting;
    logic [31:0] status;

    power_on();
    setting = make_config(256, 10, 2, 0, 0, 1'b0);
    unread_noise = 1'b1;
    set_stream(STREAM_RANDOM, 75, 75, 1'b0);
    start_adapting(setting);
    wait_updates(4);
    read_random(6);
    read_status(status);
    if (!status[2])
      fail("STATUS.MISMATCH clear with unmatched valids");

    // sticky mismatch and its clearing
    set_stream(STREAM_RANDOM, 70, 70, 1'b1);
    commit_config();
    wait_pclk(20);
    read_status(status);
    if (status[2])
      fail("STATUS.MISMATCH not cleared by a commit");
    @(negedge clk);
    lone_reference = 1'b1;
    wait_pclk(20);
    read_status(status);
    if (!status[2])
      fail("STATUS.MISMATCH not set by a reference without a residual");
    wait_clk(300);
    read_status(status);
    if (!status[2])
      fail("STATUS.MISMATCH not sticky");
    commit_config();
    wait_pclk(20);
    read_status(status);
    if (status[2])
      fail("STATUS.MISMATCH not cleared by the second commit");
    wait_updates(2);

    // residuals alone, then references alone
    wait_window_sample(60);
    set_stream(STREAM_RANDOM, 0, 90, 1'b0);
    wait_clk(200);
    set_stream(STREAM_RANDOM, 90, 0, 1'b0);
    wait_clk(150);
    set_stream(STREAM_RANDOM, 80, 60, 1'b0);
    wait_updates(3);

    // refill counted in samples
    set_freeze(1'b1);
    wait_frozen();
    set_stream(STREAM_RANDOM, 40, 90, 1'b0);
    set_freeze(1'b0);
    wait_updates(2);
    commit_config();
    check_latencies();
  endtask

  // watchdog in clk cycles
  function automatic int watchdog_cycles(string name);
    case (name)
      "readback": return 90000;
      "commit", "codes_dither": return 50000;
      "workload": return 40000;
      "apb_reset": return 40000;
      "apb_errors", "gaps": return 15000;
      default: return 30000;
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("pclk_ns=%f", pclk_period))
      fail("no +pclk_ns given");
    if (!$value$plusargs("period_ns=%f", clk_period))
      fail("no +period_ns given");
    if (clk_period <= 0.0 || pclk_period <= 0.0)
      fail("clock periods must be positive");

    random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    foreach (test_name[k])
      random_state = (random_state ^ 64'(test_name[k])) * 64'h0000_0100_0000_01B3;
    if (random_state == 0)
      random_state = 64'h1;
    foreach (sent_reference[k])
      sent_reference[k] = '0;
    foreach (last_bank_change[b])
      last_bank_change[b] = -1;

    core_model = new();
    apb_model = new(core_model, pclk_period);
    models_ready = 1'b1;
    clocks_run = 1'b1;

    fork
      begin
        #(clk_period * watchdog_cycles(test_name));
        fail($sformatf("watchdog: %s still running at %0.1f ns", test_name, $realtime));
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "delays": test_delays();
      "latency": test_latency();
      "freeze": test_freeze();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "commit": test_commit();
      "readback": test_readback();
      "apb_errors": test_apb_errors();
      "codes_dither": test_codes_dither();
      "gaps": test_gaps();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
