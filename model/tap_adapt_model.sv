package tap_adapt_model_pkg;

  localparam int NUM_LANES = 4;
  localparam int TAPS = 16;
  localparam int BANKS = TAPS / NUM_LANES;
  localparam int HISTORY_DEPTH = 64;
  localparam int CAPTURE_LATENCY = 6;
  localparam int UPDATE_LATENCY = 7;
  localparam int COMMIT_EDGES = 3;
  localparam int LOG_DEPTH = 8;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;
  localparam longint SUM_MAX = 64'sd2147483647;
  localparam longint SUM_MIN = -64'sd2147483648;

  // register map
  localparam logic [11:0] ADDR_HWCFG = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h00C;
  localparam logic [11:0] ADDR_WINDOW = 12'h010;
  localparam logic [11:0] ADDR_HOLDOFF = 12'h014;
  localparam logic [11:0] ADDR_STEP = 12'h018;
  localparam logic [11:0] ADDR_DEADBAND = 12'h01C;
  localparam logic [11:0] ADDR_DITHER = 12'h020;
  localparam logic [11:0] ADDR_DELAY = 12'h040;
  localparam logic [11:0] ADDR_GRAD = 12'h100;
  localparam logic [11:0] ADDR_CODE = 12'h180;

  typedef enum int {
    REG_UNMAPPED,
    REG_HWCFG,
    REG_CTRL,
    REG_STATUS,
    REG_COMMIT,
    REG_WINDOW,
    REG_HOLDOFF,
    REG_STEP,
    REG_DEADBAND,
    REG_DITHER,
    REG_DELAY,
    REG_GRAD_I,
    REG_GRAD_Q,
    REG_CODE
  } register_t;

  typedef enum int {
    OUTCOME_NORMAL,
    OUTCOME_ERROR,
    OUTCOME_EITHER
  } outcome_t;

  typedef enum int {
    BUSY_NO,
    BUSY_YES,
    BUSY_UNKNOWN
  } busy_t;

  typedef struct {
    int window;
    int holdoff;
    int step;
    int deadband;
    int dither_shift;
    bit dither_enable;
    int delay [TAPS];
  } config_set_t;

  typedef struct {
    int bank;
    longint first_edge;
    longint last_edge;
    config_set_t setting;
    logic [15:0] lfsr_state;
    longint sum_i [NUM_LANES];
    longint sum_q [NUM_LANES];
  } window_t;

  typedef struct {
    realtime stamp;
    longint value_i;
    longint value_q;
  } log_entry_t;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] write_data;
    realtime setup_time;
    realtime done_time;
    bit core_reset_at_setup;
    bit core_reset_later;
    bit core_reset_before_done;
    bit core_reset_at_done;
    int waits;
  } apb_access_t;

  function automatic config_set_t default_config();
    config_set_t setting;
    setting.window = 1024;
    setting.holdoff = 64;
    setting.step = 1;
    setting.deadband = 0;
    setting.dither_shift = 0;
    setting.dither_enable = 0;
    foreach (setting.delay[k])
      setting.delay[k] = 0;
    return setting;
  endfunction

  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  function automatic logic [15:0] rotate_left(logic [15:0] value, int amount);
    logic [31:0] doubled;
    doubled = {value, value} << (amount % 16);
    return doubled[31:16];
  endfunction

  function automatic longint saturate_sum(longint value);
    if (value > SUM_MAX)
      return SUM_MAX;
    if (value < SUM_MIN)
      return SUM_MIN;
    return value;
  endfunction

  function automatic int saturate_code(int value);
    if (value > 63)
      return 63;
    if (value < -64)
      return -64;
    return value;
  endfunction

  function automatic longint threshold(config_set_t setting, logic [15:0] state, int component);
    longint dither;
    dither = setting.dither_enable ? longint'(rotate_left(state, component % 16)) : 0;
    return longint'(setting.deadband) + (dither << setting.dither_shift);
  endfunction

  function automatic int step_code(int code, longint gradient, longint limit, int step);
    longint magnitude;
    magnitude = gradient < 0 ? -gradient : gradient;
    if (magnitude <= limit)
      return code;
    return saturate_code(gradient > 0 ? code - step : code + step);
  endfunction

  function automatic register_t decode(logic [11:0] address, output int index);
    index = 0;
    if (address[1:0] != 2'b00)
      return REG_UNMAPPED;
    if (address >= ADDR_DELAY && address < ADDR_DELAY + 12'h040) begin
      index = int'(address - ADDR_DELAY) / 4;
      return REG_DELAY;
    end
    if (address >= ADDR_GRAD && address < ADDR_GRAD + 12'h080) begin
      index = int'(address - ADDR_GRAD) / 8;
      return address[2] ? REG_GRAD_Q : REG_GRAD_I;
    end
    if (address >= ADDR_CODE && address < ADDR_CODE + 12'h040) begin
      index = int'(address - ADDR_CODE) / 4;
      return REG_CODE;
    end
    case (address)
      ADDR_HWCFG: return REG_HWCFG;
      ADDR_CTRL: return REG_CTRL;
      ADDR_STATUS: return REG_STATUS;
      ADDR_COMMIT: return REG_COMMIT;
      ADDR_WINDOW: return REG_WINDOW;
      ADDR_HOLDOFF: return REG_HOLDOFF;
      ADDR_STEP: return REG_STEP;
      ADDR_DEADBAND: return REG_DEADBAND;
      ADDR_DITHER: return REG_DITHER;
      default: return REG_UNMAPPED;
    endcase
  endfunction

  function automatic logic [31:0] code_word(int code_i, int code_q);
    logic [7:0] low;
    logic [7:0] high;
    low = 8'(code_i);
    high = 8'(code_q);
    return {16'h0000, high, low};
  endfunction

  class tap_adapt_core_model;

    // crossings into clk
    bit ctrl_freeze;
    bit reset_first;
    bit reset_second;
    bit freeze_first;
    bit freeze_second;

    longint edge_index;
    realtime edge_time;

    // input registers
    bit ref_valid;
    bit res_valid;
    logic [15:0] ref_data;
    logic [31:0] res_data;

    // history and fill
    logic [15:0] history [HISTORY_DEPTH];
    bit history_ran;
    int fill;

    // sequencer
    bit frozen;
    bit config_valid;
    bit mismatch;
    realtime frozen_changed;
    realtime config_valid_changed;
    realtime mismatch_changed;
    config_set_t pending;
    bit window_open;
    int window_count;
    int next_bank;
    longint earliest_start;
    window_t current;
    int windows_started;

    // commit requests in flight, counted in clk edges
    int commit_countdown [$];
    config_set_t commit_set [$];
    int commits_taken;

    // update path
    window_t in_flight [$];
    window_t finished [$];
    int windows_updated;
    longint last_update_edge;
    logic [15:0] lfsr;
    int code_i [TAPS];
    int code_q [TAPS];
    bit codes_known;

    // gradient bank as seen by reads
    bit bank_valid [BANKS];
    log_entry_t gradient_log [TAPS][$];
    log_entry_t code_log [TAPS][$];

    function new();
      ctrl_freeze = 1;
      reset_first = 0;
      reset_second = 0;
      freeze_first = 1;
      freeze_second = 1;
      edge_index = 0;
      edge_time = 0;
      ref_valid = 0;
      res_valid = 0;
      ref_data = '0;
      res_data = '0;
      foreach (history[k])
        history[k] = 'x;
      history_ran = 1;
      fill = 0;
      frozen = 0;
      config_valid = 0;
      mismatch = 0;
      frozen_changed = 0;
      config_valid_changed = 0;
      mismatch_changed = 0;
      pending = default_config();
      window_open = 0;
      window_count = 0;
      next_bank = 0;
      earliest_start = 0;
      windows_started = 0;
      commits_taken = 0;
      windows_updated = 0;
      last_update_edge = -1;
      lfsr = LFSR_SEED;
      foreach (code_i[k]) begin
        code_i[k] = 0;
        code_q[k] = 0;
      end
      codes_known = 0;
      foreach (bank_valid[b])
        bank_valid[b] = 0;
    endfunction

    // asynchronous reset assertion
    function void reset_asserted();
      reset_first = 0;
      reset_second = 0;
    endfunction

    function bit in_reset();
      return !reset_second;
    endfunction

    function void request_commit(config_set_t setting);
      commit_countdown.push_back(COMMIT_EDGES);
      commit_set.push_back(setting);
    endfunction

    function void clock_edge(realtime now, bit rst_n, bit in_ref_valid, logic [15:0] in_ref_data,
                             bit in_res_valid, logic [31:0] in_res_data);
      bit resetting;
      bit gate_open;

      edge_index++;
      edge_time = now;
      resetting = !reset_second;
      gate_open = resetting || !frozen;

      if (resetting)
        apply_reset();
      else
        run_cycle();

      // input registers, data behind the history gate
      ref_valid = !resetting && in_ref_valid;
      res_valid = !resetting && in_res_valid;
      if (gate_open) begin
        ref_data = in_ref_data;
        res_data = in_res_data;
      end

      // synchronisers
      freeze_second = freeze_first;
      freeze_first = ctrl_freeze;
      reset_second = rst_n && reset_first;
      reset_first = rst_n;
    endfunction

    function void apply_reset();
      set_frozen(0);
      set_config_valid(0);
      set_mismatch(0);
      history_ran = 1;
      fill = 0;
      window_open = 0;
      window_count = 0;
      next_bank = 0;
      earliest_start = 0;
      in_flight.delete();
      commit_countdown.delete();
      commit_set.delete();
      lfsr = LFSR_SEED;
      for (int tap = 0; tap < TAPS; tap++) begin
        if (!codes_known || code_i[tap] != 0 || code_q[tap] != 0)
          log_code(tap, 0, 0);
        code_i[tap] = 0;
        code_q[tap] = 0;
      end
      codes_known = 1;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_valid[bank] || gradient_log[bank * NUM_LANES].size() == 0)
          for (int lane = 0; lane < NUM_LANES; lane++)
            log_gradient(bank * NUM_LANES + lane, 0, 0);
        bank_valid[bank] = 0;
      end
    endfunction

    function void run_cycle();
      longint cycle;
      bit freeze_seen;
      bit running;
      bit enters;
      bit was_frozen;

      cycle = edge_index - 1;
      freeze_seen = freeze_second;
      running = !frozen;
      was_frozen = frozen;
      enters = ref_valid && history_ran && running;

      // history shift
      if (enters) begin
        for (int k = HISTORY_DEPTH - 1; k > 0; k--)
          history[k] = history[k - 1];
        history[0] = ref_data;
      end

      // window start
      if (!window_open && res_valid && config_valid && !frozen && !freeze_seen &&
          cycle >= earliest_start && fill + int'(enters) >= HISTORY_DEPTH)
        open_window(cycle);

      if (window_open && res_valid)
        accumulate(cycle);

      // frozen state
      if (!freeze_seen)
        set_frozen(0);
      else if (!window_open)
        set_frozen(1);

      // fill count
      if (was_frozen)
        fill = 0;
      else if (enters && fill < HISTORY_DEPTH)
        fill++;
      history_ran = running;

      if (ref_valid != res_valid)
        set_mismatch(1);

      finish_windows();
      take_commits();
    endfunction

    function void open_window(longint cycle);
      window_open = 1;
      window_count = 0;
      current.bank = next_bank;
      current.first_edge = cycle;
      current.setting = pending;
      next_bank = (next_bank + 1) % BANKS;
      windows_started++;
    endfunction

    function void accumulate(longint cycle);
      int residual_i;
      int residual_q;

      residual_i = int'($signed(res_data[9:0]));
      residual_q = int'($signed(res_data[25:16]));
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        int tap;
        logic [15:0] reference;
        int reference_i;
        int reference_q;
        longint product_i;
        longint product_q;

        tap = lane + current.bank * NUM_LANES;
        reference = history[current.setting.delay[tap]];
        reference_i = int'($signed(reference[7:0]));
        reference_q = int'($signed(reference[15:8]));
        product_i = longint'(reference_i * residual_i + reference_q * residual_q);
        product_q = longint'(reference_i * residual_q - reference_q * residual_i);
        if (window_count == 0) begin
          current.sum_i[lane] = product_i;
          current.sum_q[lane] = product_q;
        end else begin
          current.sum_i[lane] = saturate_sum(current.sum_i[lane] + product_i);
          current.sum_q[lane] = saturate_sum(current.sum_q[lane] + product_q);
        end
      end

      window_count++;
      if (window_count == current.setting.window) begin
        window_open = 0;
        current.last_edge = cycle;
        current.lfsr_state = lfsr;
        lfsr = lfsr_next(lfsr);
        earliest_start = cycle + current.setting.holdoff + 1;
        in_flight.push_back(current);
      end
    endfunction

    function void finish_windows();
      while (in_flight.size() > 0) begin
        window_t done;
        done = in_flight[0];
        if (edge_index == done.last_edge + CAPTURE_LATENCY)
          capture(done);
        if (edge_index != done.last_edge + UPDATE_LATENCY)
          break;
        update(done);
        in_flight.pop_front();
        finished.push_back(done);
        if (finished.size() > 64)
          finished.pop_front();
        windows_updated++;
        last_update_edge = edge_index;
      end
    endfunction

    function void capture(window_t done);
      for (int lane = 0; lane < NUM_LANES; lane++)
        log_gradient(lane + done.bank * NUM_LANES, done.sum_i[lane], done.sum_q[lane]);
      bank_valid[done.bank] = 1;
    endfunction

    function void update(window_t done);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        int tap;
        int new_i;
        int new_q;

        tap = lane + done.bank * NUM_LANES;
        new_i = step_code(code_i[tap], done.sum_i[lane],
                          threshold(done.setting, done.lfsr_state, 2 * lane), done.setting.step);
        new_q = step_code(code_q[tap], done.sum_q[lane],
                          threshold(done.setting, done.lfsr_state, 2 * lane + 1), done.setting.step);
        if (new_i != code_i[tap] || new_q != code_q[tap])
          log_code(tap, new_i, new_q);
        code_i[tap] = new_i;
        code_q[tap] = new_q;
      end
    endfunction

    function void take_commits();
      foreach (commit_countdown[k])
        commit_countdown[k]--;
      while (commit_countdown.size() > 0 && commit_countdown[0] <= 0) begin
        pending = commit_set[0];
        set_config_valid(1);
        set_mismatch(0);
        commits_taken++;
        void'(commit_countdown.pop_front());
        void'(commit_set.pop_front());
      end
    endfunction

    function void set_frozen(bit value);
      if (frozen != value)
        frozen_changed = edge_time;
      frozen = value;
    endfunction

    function void set_config_valid(bit value);
      if (config_valid != value)
        config_valid_changed = edge_time;
      config_valid = value;
    endfunction

    function void set_mismatch(bit value);
      if (mismatch != value)
        mismatch_changed = edge_time;
      mismatch = value;
    endfunction

    function void log_gradient(int tap, longint value_i, longint value_q);
      log_entry_t entry;
      entry.stamp = edge_time;
      entry.value_i = value_i;
      entry.value_q = value_q;
      gradient_log[tap].push_back(entry);
      if (gradient_log[tap].size() > LOG_DEPTH)
        void'(gradient_log[tap].pop_front());
    endfunction

    function void log_code(int tap, int value_i, int value_q);
      log_entry_t entry;
      entry.stamp = edge_time;
      entry.value_i = value_i;
      entry.value_q = value_q;
      code_log[tap].push_back(entry);
      if (code_log[tap].size() > LOG_DEPTH)
        void'(code_log[tap].pop_front());
    endfunction

    // values that a read handshake between two times can return
    function void gradient_candidates(int tap, realtime from, realtime till, ref log_entry_t found [$]);
      select_entries(gradient_log[tap], from, till, found);
    endfunction

    function void code_candidates(int tap, realtime from, realtime till, ref log_entry_t found [$]);
      select_entries(code_log[tap], from, till, found);
    endfunction

    function void select_entries(log_entry_t entries [$], realtime from, realtime till,
                                 ref log_entry_t found [$]);
      int standing;
      found.delete();
      standing = -1;
      foreach (entries[k])
        if (entries[k].stamp <= from)
          standing = k;
      foreach (entries[k])
        if (k == standing || (entries[k].stamp > from && entries[k].stamp <= till))
          found.push_back(entries[k]);
    endfunction

    function longint gradient_now(int tap, bit q_part);
      log_entry_t last;
      if (gradient_log[tap].size() == 0)
        return 0;
      last = gradient_log[tap][gradient_log[tap].size() - 1];
      return q_part ? last.value_q : last.value_i;
    endfunction

  endclass

  class tap_adapt_apb_model;

    tap_adapt_core_model core;
    realtime pclk_period;

    // reset synchronisers in pclk
    bit apb_first;
    bit apb_second;
    bit core_first;
    bit core_second;
    bit core_registered;
    realtime core_reset_changed;

    config_set_t staging;

    // holding register
    bit held_valid;
    int held_tap;
    longint held_q [$];

    // commit handshake as far as the APB side shows it
    bit commit_seen;
    realtime commit_time;
    bit commit_cut;
    realtime commit_cut_time;

    function new(tap_adapt_core_model core, realtime pclk_period);
      this.core = core;
      this.pclk_period = pclk_period;
      apb_first = 0;
      apb_second = 0;
      core_first = 0;
      core_second = 0;
      core_registered = 1;
      core_reset_changed = 0;
      staging = default_config();
      held_valid = 0;
      held_tap = 0;
      commit_seen = 0;
      commit_time = 0;
      commit_cut = 0;
      commit_cut_time = 0;
    endfunction

    function bit in_reset();
      return !apb_second;
    endfunction

    // the synchroniser output is registered once before any decision uses it
    function bit core_reset_seen();
      return core_registered && !core_second;
    endfunction

    function void apb_reset_asserted();
      apb_first = 0;
      apb_second = 0;
    endfunction

    function void core_reset_asserted(realtime now);
      if (core_second)
        core_reset_changed = now;
      core_first = 0;
      core_second = 0;
    endfunction

    function void pclk_edge(realtime now, bit presetn, bit rst_n);
      bit previous;

      if (core_reset_seen()) begin
        held_valid = 0;
        cut_commit(now);
      end
      if (!apb_second) begin
        core.ctrl_freeze = 1;
        staging = default_config();
        held_valid = 0;
        cut_commit(now);
      end

      previous = core_reset_seen();
      core_registered = !core_second;
      core_second = rst_n && core_first;
      core_first = rst_n;
      if (core_reset_seen() != previous)
        core_reset_changed = now;
      apb_second = presetn && apb_first;
      apb_first = presetn;
    endfunction

    function void cut_commit(realtime now);
      if (commit_seen && !commit_cut) begin
        commit_cut = 1;
        commit_cut_time = now;
      end
    endfunction

    // the acknowledge needs two pclk edges to come back, so the handshake
    // is in flight for at least two pclk periods and ends well within sixteen
    function busy_t commit_busy(realtime at);
      if (!commit_seen || at < commit_time)
        return commit_seen ? BUSY_UNKNOWN : BUSY_NO;
      if (commit_cut && at >= commit_cut_time)
        return at > commit_cut_time + 2.0 * pclk_period ? BUSY_NO : BUSY_UNKNOWN;
      if (at <= commit_time + 2.1 * pclk_period)
        return BUSY_YES;
      if (at >= commit_time + 16.0 * pclk_period)
        return BUSY_NO;
      return BUSY_UNKNOWN;
    endfunction

    // a commit completes at once, so a reset that starts during its access
    // phase finds no handshake to cut and either answer leaves CONFIG_VALID clear
    function outcome_t core_outcome(apb_access_t access);
      if (!access.core_reset_at_setup && !access.core_reset_later)
        return OUTCOME_NORMAL;
      if (!access.core_reset_at_setup && access.write)
        return OUTCOME_EITHER;
      // a read is answered against the state before the edge that raises pready
      if (!access.core_reset_at_setup && !access.core_reset_before_done)
        return OUTCOME_NORMAL;
      if (!access.core_reset_at_setup || access.core_reset_at_done)
        return OUTCOME_ERROR;
      return OUTCOME_EITHER;
    endfunction

    function logic [31:0] staging_word(register_t kind, int index);
      case (kind)
        REG_WINDOW: return 32'(staging.window);
        REG_HOLDOFF: return 32'(staging.holdoff);
        REG_STEP: return 32'(staging.step);
        REG_DEADBAND: return 32'(staging.deadband);
        REG_DITHER: return {23'b0, staging.dither_enable, 4'b0, 4'(staging.dither_shift)};
        REG_DELAY: return 32'(staging.delay[index]);
        default: return 32'h0;
      endcase
    endfunction

    function void write_staging(register_t kind, int index, logic [31:0] data);
      case (kind)
        REG_WINDOW: staging.window = int'(data[12:0]);
        REG_HOLDOFF: staging.holdoff = int'(data[7:0]);
        REG_STEP: staging.step = int'(data[2:0]);
        REG_DEADBAND: staging.deadband = int'(data[27:0]);
        REG_DITHER: begin
          staging.dither_shift = int'(data[3:0]);
          staging.dither_enable = data[8];
        end
        REG_DELAY: staging.delay[index] = int'(data[5:0]);
        default: ;
      endcase
    endfunction

    function bit is_staging(register_t kind);
      return kind inside {REG_WINDOW, REG_HOLDOFF, REG_STEP, REG_DEADBAND, REG_DITHER, REG_DELAY};
    endfunction

    // checks one completed access and applies it, returning the reason of any mismatch
    function string complete(apb_access_t access, logic [31:0] read_data, bit error);
      register_t kind;
      int index;
      string access_text;

      kind = decode(access.address, index);
      access_text = $sformatf("%s 0x%03h at %0.3f ns", access.write ? "write" : "read", access.address,
                        access.done_time);

      // errors decided in the APB domain
      if (kind == REG_UNMAPPED)
        return error ? "" : {access_text, ": unmapped or misaligned address completed without pslverr"};
      if (access.write && kind inside {REG_HWCFG, REG_STATUS, REG_GRAD_I, REG_GRAD_Q, REG_CODE})
        return error ? "" : {access_text, ": write to a read-only register completed without pslverr"};
      if (access.write && kind == REG_WINDOW &&
          (access.write_data < 256 || access.write_data > 4096))
        return error ? "" : $sformatf("%s: WINDOW %0d accepted", access_text, access.write_data);

      if (access.write)
        return complete_write(access, kind, index, error, access_text);
      return complete_read(access, kind, index, read_data, error, access_text);
    endfunction

    function string complete_write(apb_access_t access, register_t kind, int index, bit error,
                                   string access_text);
      busy_t busy;

      busy = commit_busy(access.setup_time);
      if (kind == REG_CTRL) begin
        if (error)
          return {access_text, ": CTRL write completed with pslverr"};
        if (access.waits != 0)
          return $sformatf("%s: CTRL write took %0d wait states", access_text, access.waits);
        core.ctrl_freeze = access.write_data[0];
        return "";
      end

      // a compute reset cancels the commit in flight, so waits are then free
      if (core_outcome(access) == OUTCOME_NORMAL) begin
        if (busy == BUSY_YES && access.waits == 0)
          return {access_text, ": write during a commit did not wait"};
        if (busy == BUSY_NO && access.waits != 0)
          return $sformatf("%s: write took %0d wait states with no commit in flight", access_text, access.waits);
      end

      if (is_staging(kind)) begin
        // a write held back by a commit that a compute reset cut may end either way
        if (error && !(access.waits > 0 && (access.core_reset_at_setup || access.core_reset_later)))
          return {access_text, ": staging write completed with pslverr"};
        if (!error)
          write_staging(kind, index, access.write_data);
        return "";
      end

      // COMMIT
      if (!access.write_data[0])
        return error && !(access.waits > 0 && (access.core_reset_at_setup || access.core_reset_later)) ?
               {access_text, ": COMMIT write of 0 completed with pslverr"} : "";
      case (core_outcome(access))
        OUTCOME_NORMAL: if (error) return {access_text, ": commit completed with pslverr"};
        OUTCOME_ERROR: if (!error) return {access_text, ": commit accepted while the compute domain was in reset"};
        default: ;
      endcase
      if (!error) begin
        core.request_commit(staging);
        commit_seen = 1;
        commit_time = access.done_time;
        commit_cut = 0;
      end
      return "";
    endfunction

    function string complete_read(apb_access_t access, register_t kind, int index,
                                  logic [31:0] read_data, bit error, string access_text);
      logic [31:0] expected;
      outcome_t outcome;
      log_entry_t found [$];
      bit matched;

      if (!(kind inside {REG_GRAD_I, REG_GRAD_Q, REG_CODE})) begin
        if (error)
          return {access_text, ": read completed with pslverr"};
        if (access.waits != 0)
          return $sformatf("%s: read took %0d wait states", access_text, access.waits);
        case (kind)
          REG_HWCFG: expected = {16'h0000, 8'(BANKS), 8'(NUM_LANES)};
          REG_CTRL: expected = {31'b0, core.ctrl_freeze};
          REG_COMMIT: expected = 32'h0;
          REG_STATUS: return check_status(access, read_data, access_text);
          default: expected = staging_word(kind, index);
        endcase
        if (read_data !== expected)
          return $sformatf("%s: expected 0x%08h, got 0x%08h", access_text, expected, read_data);
        return "";
      end

      // held Q sum, no handshake
      if (kind == REG_GRAD_Q && held_valid && held_tap == index) begin
        held_valid = 0;
        if (error)
          return {access_text, ": held GRAD_Q read completed with pslverr"};
        foreach (held_q[k])
          if (read_data === 32'(held_q[k]))
            return "";
        return $sformatf("%s: GRAD_Q[%0d] 0x%08h is not the Q sum held with the I sum", access_text, index,
                         read_data);
      end

      held_valid = 0;
      outcome = core_outcome(access);
      if (error) begin
        if (outcome == OUTCOME_NORMAL)
          return {access_text, ": read completed with pslverr"};
        if (read_data !== 32'h0)
          return $sformatf("%s: read cut by a compute reset returned 0x%08h", access_text, read_data);
        return "";
      end
      if (outcome == OUTCOME_ERROR)
        return {access_text, ": read completed without pslverr while the compute domain was in reset"};

      if (kind == REG_CODE) begin
        core.code_candidates(index, access.setup_time, access.done_time, found);
        foreach (found[k])
          if (read_data === code_word(int'(found[k].value_i), int'(found[k].value_q)))
            return "";
        return $sformatf("%s: CODE[%0d] 0x%08h matches no code held during the access (%0d candidates)",
                         access_text, index, read_data, found.size());
      end

      core.gradient_candidates(index, access.setup_time, access.done_time, found);
      matched = 0;
      if (kind == REG_GRAD_I) begin
        held_q.delete();
        foreach (found[k])
          if (read_data === 32'(found[k].value_i)) begin
            matched = 1;
            held_q.push_back(found[k].value_q);
          end
        held_valid = matched;
        held_tap = index;
      end else begin
        foreach (found[k])
          if (read_data === 32'(found[k].value_q))
            matched = 1;
      end
      if (!matched)
        return $sformatf("%s: GRAD_%s[%0d] 0x%08h matches no sum captured during the access (%0d candidates, last 0x%08h)",
                         access_text, kind == REG_GRAD_I ? "I" : "Q", index, read_data, found.size(),
                         found.size() > 0 ? 32'(kind == REG_GRAD_I ? found[found.size() - 1].value_i :
                                                found[found.size() - 1].value_q) : 32'h0);
      return "";
    endfunction

    // a bit that changed within the synchroniser lag may read either way
    function string check_status(apb_access_t access, logic [31:0] read_data, string access_text);
      realtime settled;
      busy_t busy_setup;
      busy_t busy_done;

      settled = access.setup_time - 4.0 * pclk_period;
      if (read_data[31:5] != 0)
        return $sformatf("%s: STATUS reserved bits 0x%08h", access_text, read_data);
      if (core.config_valid_changed < settled && read_data[0] !== core.config_valid)
        return $sformatf("%s: STATUS.CONFIG_VALID %0b, expected %0b", access_text, read_data[0], core.config_valid);
      if (core.frozen_changed < settled && read_data[1] !== core.frozen)
        return $sformatf("%s: STATUS.FROZEN %0b, expected %0b", access_text, read_data[1], core.frozen);
      if (core.mismatch_changed < settled && read_data[2] !== core.mismatch)
        return $sformatf("%s: STATUS.MISMATCH %0b, expected %0b", access_text, read_data[2], core.mismatch);
      busy_setup = commit_busy(access.setup_time);
      busy_done = commit_busy(access.done_time);
      if (busy_setup != BUSY_UNKNOWN && busy_setup == busy_done &&
          read_data[3] !== (busy_setup == BUSY_YES))
        return $sformatf("%s: STATUS.COMMIT_BUSY %0b, expected %0b", access_text, read_data[3], busy_setup == BUSY_YES);
      if (core_reset_changed < settled && read_data[4] !== core_reset_seen())
        return $sformatf("%s: STATUS.CORE_RESET %0b, expected %0b", access_text, read_data[4], core_reset_seen());
      return "";
    endfunction

  endclass

endpackage
