// Matcher testbench

module amm_tb;

  // sizes
  localparam int PORTS = 4;
  localparam int CHANNELS = 4;
  localparam int LINKS = 2;
  localparam int SLICES = 8;
  localparam int WINDOWS = 2048;
  localparam int TAGS = 24;
  localparam int IDS = 65536;
  localparam int CASE_WORDS = 131072;

  // rated figures
  localparam real RATED_PER_KCYCLE = 4000.0;
  localparam real SLICE_PER_KCYCLE = 1000.0;
  localparam int  LATENCY_LIMIT = 12;
  localparam int  SLOT_SLACK = 8;
  // the least share of cycles in which one slice dispatches a put while their completions press
  localparam real PUT_SHARE = 2.0 / 3.0;

  // timing rules, in core edges after the first edge that sees core_rst_n low
  localparam int READY_LAG = 3;
  localparam int DISPATCH_LAG = 3;
  localparam int CLEAR_CYCLES = 256;
  localparam int CORE_RESET_MIN = 8;
  localparam int REG_TIMEOUT = 800;
  localparam int QUIET_GAP = 48;

  // opcodes and codes
  localparam logic [2:0] OP_PUT = 3'd0;
  localparam logic [2:0] OP_GET = 3'd1;
  localparam logic [2:0] OP_ATOMIC = 3'd2;
  localparam logic [2:0] OP_FENCE = 3'd3;
  localparam logic [2:0] OP_MESSAGE = 3'd4;
  localparam int DROP_CODE = 15;
  localparam int NO_EXPECT = -1;

  // request states
  localparam byte FREE = 0;
  localparam byte QUEUED = 1;
  localparam byte ACCEPTED = 2;
  localparam byte DISPATCHED = 3;
  localparam byte DROPPED = 4;
  localparam byte LOST = 5;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_ERR_COUNT = 16'h0010;
  localparam logic [15:0] REG_ERR_HEADER = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'h414D_4D01;
  localparam int SLICE_DATA = 0;
  localparam int SLICE_CMD = 4;
  localparam int SLICE_IGNORED = 5;
  localparam int SLICE_PARKED = 6;
  localparam int SLICE_ATOMICS = 7;
  localparam int SLICE_EPOCH = 8;

  // address range of the generated traffic
  localparam logic [47:0] RANGE_BASE = 48'h0000_4000_0000;
  localparam logic [47:0] RANGE_SIZE = 48'h0000_0010_0000;
  localparam logic [11:0] HANDLER = 12'h3A5;

  // traffic patterns
  localparam int SPREAD = 0;
  localparam int UNIFORM = 1;
  localparam int ONE_SLICE = 2;
  localparam int BY_PORT = 3;
  localparam int OTHER_SLICES = 4;

  // dispatch ready modes
  localparam int READY_LOW = 4;

  // stalled dispatch channel
  localparam int STALL_WINDOW = 1000;
  localparam int STALL_LATER = 4;

  // Accept four transfers fewer than the 3000 that three free channels carry in the window, to allow one
  // bubble across them. A channel left idle for ten cycles still fails.
  localparam int STALL_LEAST = 2996;

  // case operations
  localparam logic [7:0] CASE_REQUEST = 8'h01;
  localparam logic [7:0] CASE_COMPLETE = 8'h02;
  localparam logic [7:0] CASE_WAIT = 8'h05;
  localparam logic [7:0] CASE_QUIET = 8'h06;
  localparam logic [7:0] CASE_CHECK = 8'h07;
  localparam logic [7:0] CASE_REG_WRITE = 8'h08;
  localparam logic [7:0] CASE_REG_READ = 8'h09;
  localparam logic [7:0] CASE_READY = 8'h0A;
  localparam logic [7:0] CASE_REGION = 8'h0B;
  localparam logic [7:0] CASE_AUTO = 8'h0C;
  localparam logic [7:0] CASE_LABEL = 8'h0D;
  localparam logic [7:0] CASE_END = 8'hFF;

  // clocks
  real core_period;
  real reg_period;
  logic core_clk;
  logic reg_clk;

  initial begin
    core_period = 1.25;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // run reg_clk slightly off 10 ns so that its phase against core_clk drifts
  initial begin
    reg_period = 10.04;
    reg_clk = 1'b0;
    #0.3;
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // design ports
  logic         core_rst_n;
  logic         reg_rst_n;
  logic         ingress_valid [PORTS];
  logic [127:0] ingress_data [PORTS];
  logic         ingress_ready [PORTS];
  logic         dispatch_valid [CHANNELS];
  logic [127:0] dispatch_data [CHANNELS];
  logic         dispatch_ready [CHANNELS];
  logic         completion_valid [LINKS];
  logic [31:0]  completion_data [LINKS];
  logic         completion_ready [LINKS];
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [36:0]  scan_out;

  amm_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .ingress0_valid    (ingress_valid[0]),
    .ingress0_data     (ingress_data[0]),
    .ingress0_ready    (ingress_ready[0]),
    .ingress1_valid    (ingress_valid[1]),
    .ingress1_data     (ingress_data[1]),
    .ingress1_ready    (ingress_ready[1]),
    .ingress2_valid    (ingress_valid[2]),
    .ingress2_data     (ingress_data[2]),
    .ingress2_ready    (ingress_ready[2]),
    .ingress3_valid    (ingress_valid[3]),
    .ingress3_data     (ingress_data[3]),
    .ingress3_ready    (ingress_ready[3]),
    .dispatch0_valid   (dispatch_valid[0]),
    .dispatch0_data    (dispatch_data[0]),
    .dispatch0_ready   (dispatch_ready[0]),
    .dispatch1_valid   (dispatch_valid[1]),
    .dispatch1_data    (dispatch_data[1]),
    .dispatch1_ready   (dispatch_ready[1]),
    .dispatch2_valid   (dispatch_valid[2]),
    .dispatch2_data    (dispatch_data[2]),
    .dispatch2_ready   (dispatch_ready[2]),
    .dispatch3_valid   (dispatch_valid[3]),
    .dispatch3_data    (dispatch_data[3]),
    .dispatch3_ready   (dispatch_ready[3]),
    .completion0_valid (completion_valid[0]),
    .completion0_data  (completion_data[0]),
    .completion0_ready (completion_ready[0]),
    .completion1_valid (completion_valid[1]),
    .completion1_data  (completion_data[1]),
    .completion1_ready (completion_ready[1]),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (37'd0),
    .scan_out          (scan_out)
  );

  // run control
  string  test_name;
  int     seed;
  int     errors;
  longint cycle;
  longint cycle_limit;
  int unsigned random_state;
  bit     checks_on;
  bit     powered_up;

  // requests by id (the payload handle)
  logic [127:0] request_data [IDS];
  byte          request_state [IDS];
  byte          request_port [IDS];
  byte          request_expect [IDS];
  byte          request_result [IDS];
  byte          request_tag [IDS];
  byte          request_epoch [IDS];
  bit           request_completed [IDS];
  longint       request_accepted [IDS];
  longint       request_sequence [IDS];
  longint       request_left [IDS];
  int           next_id;

  // dispatch words waiting for ready
  bit           held_valid [CHANNELS];
  logic [127:0] held_data [CHANNELS];

  // stimulus queues
  int           ingress_queue [PORTS][$];
  int           ingress_id [PORTS];
  logic [31:0]  completion_queue [LINKS][$];
  int           completion_expect [LINKS][$];
  int           ready_mode [CHANNELS];

  typedef struct {
    longint      due;
    logic [31:0] word;
    int          link;
  } scheduled_t;
  scheduled_t   scheduled [$];
  int           auto_delay;
  int           auto_least;

  // what the bench expects of the design
  logic [127:0] region_now [WINDOWS];
  logic [127:0] region_before [WINDOWS];
  longint       region_changed [WINDOWS];
  int           puts_out [WINDOWS];
  int           atomics_out [WINDOWS];
  longint       last_sequence [WINDOWS][PORTS];
  longint       port_sequence [PORTS];
  bit           tag_busy [SLICES][32];
  logic [10:0]  tag_window [SLICES][32];
  logic [44:0]  tag_word [SLICES][32];
  int           tag_owner [SLICES][32];
  logic [2:0]   slice_epoch [SLICES];
  bit           epoch_known [SLICES];
  int           expect_ignored [SLICES];
  bit           ignored_known [SLICES];
  int           expect_errors [PORTS];
  bit           errors_known [PORTS];
  bit           capture_valid [PORTS];
  logic [63:0]  capture_header [PORTS];
  logic [31:0]  staging [SLICES][4];
  bit           staging_word_known [SLICES][4];
  logic [7:0]   last_command [SLICES];

  // core reset tracking
  bit     core_in_reset;
  bit     reset_applied;
  int     resets_seen;
  longint reset_fall;
  longint reset_rise;
  realtime reset_fall_time;
  realtime reset_rise_time;
  bit     readies_low;
  bit     dispatch_low;
  longint first_ready [PORTS];

  // statistics
  int     pending;
  longint accepted_total;
  longint dispatched_total;
  longint rejected_total;
  longint dropped_total;
  longint taken_total;
  longint ignored_total;
  longint register_total;
  longint last_activity;
  longint latency_max;
  longint latency_count [64];
  longint slice_dispatched [SLICES];
  longint slice_taken [SLICES];
  longint channel_dispatched [CHANNELS];
  longint all_valid_cycles;

  // traffic generator
  bit     generate_on;
  int     pattern;
  int     port_mask;
  int     one_slice;
  int     port_round;
  int     windows_per_slice;
  int     weight_put;
  int     weight_get;
  int     weight_atomic;
  int     weight_fence;
  int     reject_percent;
  int     bad_percent;
  int     atomic_pool;
  int     stall_slice;
  longint stall_turn;
  longint spread_count [PORTS];
  longint atomic_count [SLICES];

  // case words
  logic [31:0] case_words [CASE_WORDS];

  // ---------------------------------------------------------------------------
  // reporting

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
    if (errors >= 12) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // ---------------------------------------------------------------------------
  // formats

  function automatic logic [7:0] crc8(logic [63:0] header);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int index = 63; index >= 8; index--) begin
      feedback = crc[7] ^ header[index];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [127:0] make_request(logic [10:0] window, logic [2:0] opcode, logic [47:0] address,
                                                logic [7:0] count, logic [11:0] handler, logic [15:0] handle);
    logic [63:0] header;
    header = {handle ^ 16'h1D0F, window, handler, opcode, count != 0, count, 5'd0, 8'd0};
    header[7:0] = crc8(header);
    return {address, handle, header};
  endfunction

  function automatic bit header_good(logic [127:0] word);
    logic [2:0] opcode;
    opcode = word[24:22];
    if (crc8(word[63:0]) != word[7:0])
      return 0;
    if (opcode > OP_MESSAGE)
      return 0;
    if (word[21] != (word[20:13] != 0))
      return 0;
    if (word[12:8] != 0)
      return 0;
    if ((opcode == OP_FENCE || opcode == OP_ATOMIC) && word[20:13] != 0)
      return 0;
    return 1;
  endfunction

  function automatic int match_code(logic [127:0] entry, logic [127:0] word);
    logic [48:0] last;
    logic [2:0]  opcode;
    opcode = word[24:22];
    if (!entry[113])
      return 1;
    if (opcode == OP_FENCE)
      return 0;
    if (word[36:25] != entry[107:96])
      return 2;
    last = {1'b0, word[127:80]} + {38'd0, word[20:13], 3'd0} + 49'd8;
    if (!(entry[47:0] <= word[127:80] && last <= {1'b0, entry[95:48]}))
      return 3;
    case (opcode)
      OP_PUT: if (!entry[108]) return 4;
      OP_GET: if (!entry[109]) return 4;
      OP_ATOMIC: if (!entry[110]) return 4;
      default: if (!entry[111]) return 4;
    endcase
    return 0;
  endfunction

  function automatic logic [127:0] entry_of(bit ordered, logic [3:0] permitted, logic [11:0] handler);
    return {14'd0, 1'b1, ordered, permitted, handler, RANGE_BASE + RANGE_SIZE, RANGE_BASE};
  endfunction

  function automatic logic [15:0] slice_register(int slice, int register);
    return 16'h8000 | 16'(slice << 12) | 16'(register);
  endfunction

  // ---------------------------------------------------------------------------
  // state

  task automatic clear_state();
    for (int id = 0; id < IDS; id++) begin
      request_state[id] = FREE;
      request_expect[id] = NO_EXPECT;
      request_completed[id] = 0;
    end
    for (int window = 0; window < WINDOWS; window++) begin
      region_now[window] = '0;
      region_before[window] = '0;
      region_changed[window] = 0;
      puts_out[window] = 0;
      atomics_out[window] = 0;
      for (int port = 0; port < PORTS; port++)
        last_sequence[window][port] = 0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int tag = 0; tag < 32; tag++)
        tag_busy[slice][tag] = 0;
      epoch_known[slice] = 0;
      slice_epoch[slice] = 0;
      expect_ignored[slice] = 0;
      ignored_known[slice] = 0;
      for (int word = 0; word < 4; word++)
        staging_word_known[slice][word] = 0;
      atomic_count[slice] = 0;
      last_command[slice] = 0;
      slice_dispatched[slice] = 0;
      slice_taken[slice] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      port_sequence[port] = 0;
      expect_errors[port] = 0;
      errors_known[port] = 0;
      capture_valid[port] = 0;
      capture_header[port] = '0;
      ingress_id[port] = 0;
      spread_count[port] = 0;
      first_ready[port] = 0;
      ingress_valid[port] = 0;
      ingress_data[port] = '0;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ready_mode[channel] = 0;
      dispatch_ready[channel] = 0;
      held_valid[channel] = 0;
      channel_dispatched[channel] = 0;
    end
    for (int link = 0; link < LINKS; link++) begin
      completion_valid[link] = 0;
      completion_data[link] = '0;
    end
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    next_id = 1;
    errors = 0;
    cycle = 0;
    checks_on = 0;
    powered_up = 0;
    core_in_reset = 0;
    reset_applied = 1;
    resets_seen = 0;
    reset_fall = 0;
    reset_rise = 0;
    reset_fall_time = 0;
    reset_rise_time = 0;
    readies_low = 0;
    dispatch_low = 0;
    pending = 0;
    accepted_total = 0;
    dispatched_total = 0;
    rejected_total = 0;
    dropped_total = 0;
    taken_total = 0;
    ignored_total = 0;
    register_total = 0;
    last_activity = 0;
    latency_max = 0;
    for (int count = 0; count < 64; count++)
      latency_count[count] = 0;
    all_valid_cycles = 0;
    auto_delay = 0;
    auto_least = 2;
    generate_on = 0;
    pattern = UNIFORM;
    port_mask = 4'hF;
    one_slice = 0;
    port_round = 0;
    windows_per_slice = 2;
    weight_put = 25;
    weight_get = 35;
    weight_atomic = 10;
    weight_fence = 0;
    reject_percent = 0;
    bad_percent = 0;
    atomic_pool = 0;
    stall_slice = 0;
    stall_turn = 0;
  endtask

  // everything in flight is lost when the core reset takes hold
  task automatic apply_reset_effects();
    for (int id = 1; id < next_id; id++)
      if (request_state[id] == ACCEPTED) begin
        request_state[id] = LOST;
        pending--;
      end
    for (int window = 0; window < WINDOWS; window++) begin
      region_now[window] = '0;
      region_before[window] = '0;
      region_changed[window] = 0;
      puts_out[window] = 0;
      atomics_out[window] = 0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int tag = 0; tag < 32; tag++)
        tag_busy[slice][tag] = 0;
      if (epoch_known[slice])
        slice_epoch[slice] = slice_epoch[slice] + 3'd1;
      expect_ignored[slice] = 0;
      ignored_known[slice] = 1;
    end
    for (int port = 0; port < PORTS; port++) begin
      expect_errors[port] = 0;
      capture_valid[port] = 0;
      errors_known[port] = 1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // core clock: monitors, scoreboard and drivers

  always @(posedge core_clk) begin
    cycle++;
    watch_core_reset();
    sample_ingress();

    // a completion taken at this edge cannot have released what leaves at it
    sample_dispatch();
    sample_completions();
    check_outputs();
    release_completions();
    generate_traffic();
    drive_ingress();
    drive_completions();
    drive_ready();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  task automatic watch_core_reset();
    if (!core_rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        reset_applied = 0;
        reset_fall = cycle;
        reset_fall_time = $realtime;
        resets_seen++;
      end
      // a dispatch may still leave before the fourth edge, as an ordinary one of the old epoch
      if (!reset_applied && cycle >= reset_fall + DISPATCH_LAG) begin
        apply_reset_effects();
        reset_applied = 1;
      end
    end else if (core_in_reset) begin
      if (!reset_applied)
        apply_reset_effects();
      reset_applied = 1;
      core_in_reset = 0;
      reset_rise = cycle;
      reset_rise_time = $realtime;
      for (int port = 0; port < PORTS; port++)
        first_ready[port] = 0;
    end
    readies_low = resets_seen > 0 && ((core_in_reset && cycle >= reset_fall + READY_LAG) ||
                                      (!core_in_reset && cycle < reset_rise + CLEAR_CYCLES));
    dispatch_low = resets_seen > 0 && ((core_in_reset && cycle >= reset_fall + DISPATCH_LAG) ||
                                       (!core_in_reset && cycle < reset_rise + CLEAR_CYCLES));
  endtask

  task automatic sample_ingress();
    int id;
    bit all_valid;
    all_valid = 1;
    for (int port = 0; port < PORTS; port++) begin
      all_valid &= ingress_valid[port];
      if (ingress_ready[port] && first_ready[port] == 0 && !core_in_reset)
        first_ready[port] = cycle;
      if (ingress_valid[port] && ingress_ready[port]) begin
        id = ingress_id[port];
        if (readies_low)
          fail($sformatf("ingress %0d accepted request %0d while the core is in reset or clearing", port, id));
        if (ingress_queue[port].size() == 0 || ingress_queue[port][0] != id)
          fail($sformatf("ingress %0d queue out of step", port));
        else
          void'(ingress_queue[port].pop_front());
        accept_request(port, id);
        last_activity = cycle;
      end
    end
    if (all_valid)
      all_valid_cycles++;
  endtask

  task automatic accept_request(int port, int id);
    logic [127:0] word;
    word = request_data[id];
    request_accepted[id] = cycle;
    if (!header_good(word)) begin
      request_state[id] = DROPPED;
      dropped_total++;
      if (request_expect[id] != NO_EXPECT && request_expect[id] != DROP_CODE)
        fail($sformatf("request %0d has a bad header by the bench, the case expects result %0d", id, request_expect[id]));
      if (expect_errors[port] < 16'hFFFF)
        expect_errors[port]++;
      if (!capture_valid[port]) begin
        capture_valid[port] = 1;
        capture_header[port] = word[63:0];
      end
      return;
    end
    if (request_expect[id] == DROP_CODE)
      fail($sformatf("request %0d has a good header by the bench, the case expects a drop", id));
    request_state[id] = ACCEPTED;
    port_sequence[port]++;
    request_sequence[id] = port_sequence[port];
    pending++;
    accepted_total++;
  endtask

  task automatic sample_completions();
    logic [31:0] word;
    int expect_ignore;
    bit taken;
    for (int link = 0; link < LINKS; link++)
      if (completion_valid[link] && completion_ready[link]) begin
        if (readies_low)
          fail($sformatf("completion %0d accepted while the core is in reset or clearing", link));
        word = completion_queue[link].pop_front();
        expect_ignore = completion_expect[link].pop_front();
        if (word != completion_data[link])
          fail($sformatf("completion %0d queue out of step", link));
        taken = judge_completion(word);
        if (expect_ignore != NO_EXPECT && expect_ignore == int'(taken))
          fail($sformatf("completion %h: the bench finds it taken=%0d, the case expects the opposite", word, taken));
        last_activity = cycle;
      end
  endtask

  // a completion is taken when its epoch is current and it returns something outstanding
  function automatic bit judge_completion(logic [31:0] word);
    logic [1:0]  kind;
    logic [10:0] window;
    logic [4:0]  tag;
    int          slice;
    bit          taken;
    kind = word[31:30];
    window = word[29:19];
    tag = word[18:14];
    slice = int'(window[2:0]);
    taken = epoch_known[slice] && word[13:11] == slice_epoch[slice];
    if (kind == 2'd0) begin
      taken = taken && puts_out[window] > 0;
      if (taken)
        puts_out[window]--;
    end else if (kind == 2'd1) begin
      taken = taken && tag_busy[slice][tag] && tag_window[slice][tag] == window && atomics_out[window] > 0;
      if (taken) begin
        tag_busy[slice][tag] = 0;
        atomics_out[window]--;
      end
    end else begin
      taken = 0;
    end
    if (taken) begin
      taken_total++;
      slice_taken[slice]++;
    end else begin
      ignored_total++;
      if (expect_ignored[slice] < 16'hFFFF)
        expect_ignored[slice]++;
    end
    return taken;
  endfunction

  task automatic sample_dispatch();
    logic [10:0] windows_now [CHANNELS];
    int          count;
    logic [10:0] window;
    count = 0;
    if (!powered_up)
      return;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (dispatch_valid[channel] && dispatch_ready[channel]) begin
        if (dispatch_low)
          fail($sformatf("dispatch %0d transferred while the core is in reset or clearing", channel));
        window = dispatch_data[channel][47:37];
        for (int other = 0; other < count; other++)
          if (windows_now[other] == window)
            fail($sformatf("two dispatches of window %0d in one cycle", window));
        windows_now[count] = window;
        count++;
        channel_dispatched[channel]++;
        check_dispatch(channel, dispatch_data[channel]);
        last_activity = cycle;
      end
  endtask

  task automatic check_dispatch(int channel, logic [127:0] word);
    int           id;
    logic [127:0] original;
    logic [10:0]  window;
    int           slice;
    int           port;
    logic [2:0]   opcode;
    int           result;
    int           now_code;
    int           old_code;
    bit           may_be_old;
    bit           ordered;
    logic [4:0]   tag;
    id = int'(word[79:64]);
    if (request_state[id] != ACCEPTED) begin
      fail($sformatf("dispatch %0d carries request %0d, which is not waiting (state %0d): %h", channel, id,
                     request_state[id], word));
      return;
    end
    original = request_data[id];
    if (word[127:13] != original[127:13])
      fail($sformatf("dispatch %0d of request %0d changed its fields: %h, sent %h", channel, id, word, original));
    window = original[47:37];
    slice = int'(window[2:0]);
    port = request_port[id];
    opcode = original[24:22];
    result = int'(word[12:8]);
    tag = word[4:0];

    // result code against the entry now or, for a request accepted before a change, the entry before
    now_code = match_code(region_now[window], original);
    old_code = match_code(region_before[window], original);
    may_be_old = request_accepted[id] <= region_changed[window];
    if (result != now_code && !(may_be_old && result == old_code))
      fail($sformatf("request %0d (window %0d, opcode %0d) dispatched with result %0d, expected %0d", id, window,
                     opcode, result, now_code));
    if (request_expect[id] != NO_EXPECT && result != request_expect[id])
      fail($sformatf("request %0d dispatched with result %0d, the case expects %0d", id, result, request_expect[id]));
    if (epoch_known[slice] && word[7:5] != slice_epoch[slice])
      fail($sformatf("request %0d dispatched with epoch %0d, slice %0d is at %0d", id, word[7:5], slice,
                     slice_epoch[slice]));

    // tracker tags and the one-atomic-per-word rule
    if (result == 0 && opcode == OP_ATOMIC) begin
      if (tag >= TAGS)
        fail($sformatf("atomic %0d has tag %0d", id, tag));
      else if (tag_busy[slice][tag])
        fail($sformatf("atomic %0d has tag %0d of slice %0d, still held by request %0d", id, tag, slice,
                       tag_owner[slice][tag]));
      for (int other = 0; other < TAGS; other++)
        if (tag_busy[slice][other] && tag_word[slice][other] == original[127:83])
          fail($sformatf("atomic %0d dispatched while atomic %0d to the same word is outstanding", id,
                         tag_owner[slice][other]));
      tag_busy[slice][tag] = 1;
      tag_window[slice][tag] = window;
      tag_word[slice][tag] = original[127:83];
      tag_owner[slice][tag] = id;
      atomics_out[window]++;
    end else if (tag != 0) begin
      fail($sformatf("request %0d dispatched with tag %0d", id, tag));
    end

    // fences and ordered puts against what is outstanding at the ports
    if (result == 0 && opcode == OP_FENCE && (puts_out[window] != 0 || atomics_out[window] != 0))
      fail($sformatf("fence %0d left window %0d with %0d puts and %0d atomics outstanding", id, window,
                     puts_out[window], atomics_out[window]));
    if (result == 0 && opcode == OP_PUT) begin
      ordered = region_now[window][112] && (!may_be_old || region_before[window][112]);
      if (ordered && puts_out[window] != 0)
        fail($sformatf("ordered put %0d left window %0d with %0d puts outstanding", id, window, puts_out[window]));
      if (puts_out[window] >= 255)
        fail($sformatf("put %0d left window %0d with 255 puts outstanding", id, window));
      puts_out[window]++;
    end

    // per-window order from one port
    if (result == 0) begin
      if (request_sequence[id] <= last_sequence[window][port])
        fail($sformatf("request %0d of window %0d from port %0d overtook a later one", id, window, port));
      last_sequence[window][port] = request_sequence[id];
    end else begin
      rejected_total++;
    end

    if (cycle - request_accepted[id] < 64)
      latency_count[cycle - request_accepted[id]]++;
    if (cycle - request_accepted[id] > latency_max)
      latency_max = cycle - request_accepted[id];
    slice_dispatched[slice]++;
    request_left[id] = cycle;
    request_state[id] = DISPATCHED;
    request_result[id] = byte'(result);
    request_tag[id] = byte'(tag);
    request_epoch[id] = byte'(word[7:5]);
    pending--;
    dispatched_total++;
    if (auto_delay > 0)
      schedule_completion(id);
  endtask

  function automatic bit needs_completion(int id);
    return request_state[id] == DISPATCHED && request_result[id] == 0 && !request_completed[id] &&
           (request_data[id][24:22] == OP_PUT || request_data[id][24:22] == OP_ATOMIC);
  endfunction

  function automatic logic [31:0] completion_of(int id);
    logic [1:0] kind;
    kind = request_data[id][24:22] == OP_ATOMIC ? 2'd1 : 2'd0;
    return {kind, request_data[id][47:37], request_tag[id][4:0], request_epoch[id][2:0], 11'd0};
  endfunction

  task automatic schedule_completion(int id);
    scheduled_t item;
    if (!needs_completion(id))
      return;
    request_completed[id] = 1;
    item.due = cycle + auto_least + random_below(auto_delay - auto_least + 1);
    item.word = completion_of(id);
    item.link = random_below(LINKS);
    scheduled.push_back(item);
  endtask

  task automatic release_completions();
    for (int index = scheduled.size() - 1; index >= 0; index--)
      if (scheduled[index].due <= cycle) begin
        completion_queue[scheduled[index].link].push_back(scheduled[index].word);
        completion_expect[scheduled[index].link].push_back(NO_EXPECT);
        scheduled.delete(index);
      end
  endtask

  // ready, valid and acknowledge stay low in reset and clearing, and are never unknown after reset
  task automatic check_outputs();
    logic [PORTS-1:0]    ready_bits;
    logic [CHANNELS-1:0] valid_bits;
    logic [LINKS-1:0]    link_bits;
    for (int port = 0; port < PORTS; port++)
      ready_bits[port] = ingress_ready[port];
    for (int channel = 0; channel < CHANNELS; channel++)
      valid_bits[channel] = dispatch_valid[channel];
    for (int link = 0; link < LINKS; link++)
      link_bits[link] = completion_ready[link];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (held_valid[channel] && !core_in_reset && (!dispatch_valid[channel] || dispatch_data[channel] != held_data[channel]))
        fail($sformatf("dispatch %0d withdrew or changed its word before it transferred", channel));
      held_valid[channel] = dispatch_valid[channel] && !dispatch_ready[channel];
      held_data[channel] = dispatch_data[channel];
    end
    if (readies_low && (ready_bits != 0 || link_bits != 0))
      fail($sformatf("in reset or clearing: ingress ready %b, completion ready %b", ready_bits, link_bits));
    if (dispatch_low && valid_bits != 0)
      fail($sformatf("in reset or clearing: dispatch valid %b", valid_bits));
    if (checks_on && $isunknown({ready_bits, valid_bits, link_bits}))
      fail("unknown control output");
  endtask

  task automatic generate_traffic();
    if (!generate_on)
      return;
    for (int port = 0; port < PORTS; port++)
      if (port_mask[port] && ingress_queue[port].size() < 2 && next_id < IDS - 1)
        ingress_queue[port].push_back(new_request(port));
  endtask

  task automatic drive_ingress();
    for (int port = 0; port < PORTS; port++)
      if (ingress_queue[port].size() != 0) begin
        ingress_id[port] = ingress_queue[port][0];
        ingress_valid[port] <= 1'b1;
        ingress_data[port] <= request_data[ingress_id[port]];
      end else begin
        ingress_valid[port] <= 1'b0;
      end
  endtask

  task automatic drive_completions();
    for (int link = 0; link < LINKS; link++)
      if (completion_queue[link].size() != 0) begin
        completion_valid[link] <= 1'b1;
        completion_data[link] <= completion_queue[link][0];
      end else begin
        completion_valid[link] <= 1'b0;
      end
  endtask

  task automatic drive_ready();
    for (int channel = 0; channel < CHANNELS; channel++)
      case (ready_mode[channel])
        0: dispatch_ready[channel] <= 1'b1;
        1: dispatch_ready[channel] <= random_below(8) == 0;
        2: dispatch_ready[channel] <= random_below(2) == 0;
        READY_LOW: dispatch_ready[channel] <= 1'b0;
        default: dispatch_ready[channel] <= random_below(8) != 0;
      endcase
  endtask

  // ---------------------------------------------------------------------------
  // register clock: reset and four-phase protocol checks

  bit      ack_before;
  bit      req_before;
  logic [31:0] rdata_before;
  int      reg_reset_edges;
  int      reg_since_reset;

  always @(posedge reg_clk) begin
    bit core_blackout;
    bit core_recent;
    if (!reg_rst_n) begin
      reg_reset_edges++;
      reg_since_reset = 0;
    end else begin
      reg_reset_edges = 0;
      if (reg_since_reset < 1000)
        reg_since_reset++;
    end
    core_blackout = resets_seen > 0 && $realtime > reset_fall_time + 4 * reg_period &&
                    (core_in_reset || $realtime < reset_rise_time + CLEAR_CYCLES * core_period);
    core_recent = resets_seen > 0 && (core_in_reset || $realtime < reset_rise_time + (CLEAR_CYCLES + 64) * core_period);
    if (checks_on) begin
      // the register port sees reg_rst_n through its synchronizer, so reg_ack is low from the third edge
      if (reg_reset_edges >= 3 && reg_ack)
        fail("reg_ack high in register reset");
      if (core_blackout && reg_ack)
        fail("reg_ack high in core reset or clearing");
      if (reg_ack && !ack_before && !req_before && reg_reset_edges == 0)
        fail("reg_ack rose with no request");
      if (!reg_ack && ack_before && req_before && !core_recent && reg_since_reset > 8 && reg_rst_n)
        fail("reg_ack fell while the request was high");
      if (reg_ack && ack_before && req_before && reg_rdata != rdata_before)
        fail("reg_rdata changed while acknowledged");
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
    end
    ack_before = reg_ack;
    req_before = reg_req;
    rdata_before = reg_rdata;
  end

  // ---------------------------------------------------------------------------
  // register master

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < REG_TIMEOUT);
    if (!reg_ack)
      fail($sformatf("no acknowledge for register %h", address));
    read_data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < REG_TIMEOUT);
    if (reg_ack)
      fail($sformatf("acknowledge of register %h never fell", address));
    register_total++;
    if (write)
      note_register_write(address, data);
  endtask

  // follow the registers whose writes change what the bench expects
  task automatic note_register_write(logic [15:0] address, logic [31:0] data);
    int slice;
    if (!address[15] && address >= REG_ERR_COUNT && address < REG_ERR_COUNT + PORTS) begin
      expect_errors[address - REG_ERR_COUNT] = 0;
      capture_valid[address - REG_ERR_COUNT] = 0;
      errors_known[address - REG_ERR_COUNT] = 1;
    end
    if (address[15]) begin
      slice = int'(address[14:12]);
      if (address[5:0] == SLICE_IGNORED) begin
        expect_ignored[slice] = 0;
        ignored_known[slice] = 1;
      end
      if (address[5:0] < 4) begin
        staging[slice][address[1:0]] = data;
        staging_word_known[slice][address[1:0]] = 1;
      end
      if (address[5:0] == SLICE_CMD) begin
        region_command(slice, data);
        last_command[slice] = data[7:0];
      end
    end
  endtask

  // mirror a region command in the bench's copy of the table
  task automatic region_command(int slice, logic [31:0] data);
    logic [10:0]  window;
    logic [127:0] entry;
    bit           known;
    window = {data[7:0], 3'(slice)};
    known = 1;
    for (int word = 0; word < 4; word++) begin
      known &= staging_word_known[slice][word];
      entry[32 * word +: 32] = staging[slice][word];
    end
    if (data[8]) begin
      if (!known)
        fail($sformatf("region write of window %0d with staging words the bench does not know", window));
      if (entry != region_now[window]) begin
        region_before[window] = region_now[window];
        region_now[window] = entry;
      end
      region_changed[window] = cycle;
    end else begin
      for (int word = 0; word < 4; word++) begin
        staging[slice][word] = region_now[window][32 * word +: 32];
        staging_word_known[slice][word] = 1;
      end
    end
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored_data;
    reg_access(1'b1, address, data, ignored_data);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] seen;
    reg_read_word(address, seen);
    if ((seen & mask) != (expected & mask))
      fail($sformatf("register %h (%s) reads %h, expected %h under mask %h", address, what, seen, expected, mask));
  endtask

  // write a region entry through the staging registers, skipping words that already hold their value
  task automatic write_region(logic [10:0] window, logic [127:0] entry);
    int slice;
    slice = int'(window[2:0]);
    for (int word = 0; word < 4; word++)
      if (!staging_word_known[slice][word] || staging[slice][word] != entry[32 * word +: 32])
        reg_write_word(slice_register(slice, SLICE_DATA + word), entry[32 * word +: 32]);

    // a request that meets the write in flight may see either entry
    region_before[window] = region_now[window];
    region_now[window] = entry;
    region_changed[window] = 64'h7FFF_FFFF_FFFF_FFFF;
    reg_write_word(slice_register(slice, SLICE_CMD), 32'h100 | 32'(window[10:3]));
  endtask

  // the staging words and REGION_CMD have no reset, so they read back across a core reset
  task automatic check_staging(int slice);
    logic [31:0] data;
    for (int word = 0; word < 4; word++)
      if (staging_word_known[slice][word]) begin
        reg_read_word(slice_register(slice, SLICE_DATA + word), data);
        if (data != staging[slice][word])
          fail($sformatf("slice %0d REGION_DATA%0d reads %h after a core reset, held %h before it", slice, word, data,
                         staging[slice][word]));
      end
    reg_expect(slice_register(slice, SLICE_CMD), 32'(last_command[slice]), 32'hFFFF_FFFF, "REGION_CMD after a core reset");
  endtask

  task automatic forget_staging();
    for (int slice = 0; slice < SLICES; slice++)
      for (int word = 0; word < 4; word++)
        staging_word_known[slice][word] = 0;
  endtask

  task automatic read_epochs();
    logic [31:0] data;
    for (int slice = 0; slice < SLICES; slice++) begin
      reg_read_word(slice_register(slice, SLICE_EPOCH), data);
      if (epoch_known[slice] && data[2:0] != slice_epoch[slice])
        fail($sformatf("slice %0d epoch %0d, expected %0d", slice, data[2:0], slice_epoch[slice]));
      slice_epoch[slice] = data[2:0];
      epoch_known[slice] = 1;
    end
  endtask

  task automatic clear_counters();
    for (int port = 0; port < PORTS; port++)
      reg_write_word(REG_ERR_COUNT + 16'(port), 32'd0);
    for (int slice = 0; slice < SLICES; slice++)
      reg_write_word(slice_register(slice, SLICE_IGNORED), 32'd0);
  endtask

  // ---------------------------------------------------------------------------
  // traffic

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic int new_request(int port);
    int          slice;
    int          index;
    int          choice;
    logic [2:0]  opcode;
    logic [7:0]  count;
    logic [47:0] address;
    logic [11:0] handler;
    logic [127:0] word;
    int          id;
    case (pattern)
      SPREAD: begin
        slice = port + 4 * int'(spread_count[port] % 2);
        spread_count[port]++;
      end
      ONE_SLICE: slice = one_slice;
      BY_PORT: slice = port + 4 * port_round;
      OTHER_SLICES: begin
        slice = (stall_slice + 1 + int'(stall_turn % (SLICES - 1))) % SLICES;
        stall_turn++;
      end
      default: slice = random_below(SLICES);
    endcase
    index = random_below(windows_per_slice);
    choice = random_below(100);
    if (choice < weight_put)
      opcode = OP_PUT;
    else if (choice < weight_put + weight_get)
      opcode = OP_GET;
    else if (choice < weight_put + weight_get + weight_atomic)
      opcode = OP_ATOMIC;
    else if (choice < weight_put + weight_get + weight_atomic + weight_fence)
      opcode = OP_FENCE;
    else
      opcode = OP_MESSAGE;
    count = 8'd0;
    if ((opcode == OP_PUT || opcode == OP_GET || opcode == OP_MESSAGE) && random_below(4) == 0)
      count = 8'(random_below(8));
    address = RANGE_BASE + 48'(64 * random_below(16000));
    if (opcode == OP_ATOMIC) begin
      if (atomic_pool == 0) begin
        address = RANGE_BASE + 48'(8 * (atomic_count[slice] % 131072));
        atomic_count[slice]++;
      end else begin
        address = RANGE_BASE + 48'(8 * random_below(atomic_pool));
      end
    end
    if (opcode == OP_FENCE)
      address = '0;
    handler = HANDLER;

    // make some requests fail the region match
    if (random_below(100) < reject_percent)
      case (random_below(3))
        0: handler = HANDLER ^ 12'h001;
        1: address = RANGE_BASE + RANGE_SIZE;
        default: index = 200;
      endcase
    id = next_id;
    next_id++;
    word = make_request({8'(index), 3'(slice)}, opcode, address, count, handler, 16'(id));

    // and some fail the header check
    if (random_below(100) < bad_percent)
      word = spoil_header(word);
    request_data[id] = word;
    request_port[id] = byte'(port);
    request_state[id] = QUEUED;
    request_expect[id] = NO_EXPECT;
    request_completed[id] = 0;
    return id;
  endfunction

  function automatic logic [127:0] spoil_header(logic [127:0] word);
    int bit_number;
    bit_number = random_below(64);
    case (random_below(6))
      0: word[bit_number] = ~word[bit_number];
      1: begin
        word[24:22] = 3'(5 + random_below(3));
        word[7:0] = crc8(word[63:0]);
      end
      2: begin
        word[21] = ~word[21];
        word[7:0] = crc8(word[63:0]);
      end
      3: begin
        word[8 + bit_number % 5] = 1'b1;
        word[7:0] = crc8(word[63:0]);
      end
      4: begin
        word[24:22] = OP_ATOMIC;
        word[21:13] = {1'b1, 8'(1 + random_below(255))};
        word[7:0] = crc8(word[63:0]);
      end
      default: begin
        word[24:22] = OP_FENCE;
        word[21:13] = {1'b1, 8'(1 + random_below(255))};
        word[7:0] = crc8(word[63:0]);
      end
    endcase
    return word;
  endfunction

  task automatic push_request(int port, int id);
    request_state[id] = QUEUED;
    request_port[id] = byte'(port);
    ingress_queue[port].push_back(id);
  endtask

  task automatic configure_windows(int per_slice, int ordered, int slice_mask);
    for (int slice = 0; slice < SLICES; slice++)
      if (slice_mask[slice]) begin
        for (int index = 0; index < per_slice; index++)
          if (index != ordered)
            write_region({8'(index), 3'(slice)}, entry_of(0, 4'hF, HANDLER));
        if (ordered >= 0 && ordered < per_slice)
          write_region({8'(ordered), 3'(slice)}, entry_of(1, 4'hF, HANDLER));
      end
  endtask

  task automatic complete_outstanding();
    for (int id = 1; id < next_id; id++)
      if (needs_completion(id))
        schedule_completion(id);
  endtask

  function automatic bit stimulus_empty();
    for (int port = 0; port < PORTS; port++)
      if (ingress_queue[port].size() != 0)
        return 0;
    for (int link = 0; link < LINKS; link++)
      if (completion_queue[link].size() != 0)
        return 0;
    return scheduled.size() == 0;
  endfunction

  function automatic bit dispatch_idle();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (dispatch_valid[channel])
        return 0;
    return 1;
  endfunction

  task automatic wait_quiet(int timeout, string what);
    longint start;
    start = cycle;
    while (!(stimulus_empty() && dispatch_idle() && cycle - last_activity >= QUIET_GAP)) begin
      @(negedge core_clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: not quiet after %0d cycles (%0d requests waiting)", what, timeout, pending));
        report_waiting();
        return;
      end
    end
  endtask

  task automatic report_waiting();
    int shown;
    shown = 0;
    for (int id = 1; id < next_id && shown < 6; id++)
      if (request_state[id] == ACCEPTED || request_state[id] == QUEUED) begin
        $display("  waiting: request %0d state %0d port %0d window %0d opcode %0d accepted at %0d", id,
                 request_state[id], request_port[id], request_data[id][47:37], request_data[id][24:22],
                 request_accepted[id]);
        shown++;
      end
  endtask

  // return every completion and wait until every accepted request has left
  task automatic drain(int timeout);
    generate_on = 0;
    if (auto_delay == 0)
      auto_delay = 8;
    complete_outstanding();
    wait_quiet(timeout, "drain");
    if (pending != 0) begin
      fail($sformatf("%0d accepted requests never dispatched", pending));
      report_waiting();
    end
  endtask

  task automatic final_checks();
    $display("final checks: registers of every slice");
    drain(20000);
    for (int window = 0; window < WINDOWS; window++)
      if (puts_out[window] != 0 || atomics_out[window] != 0)
        fail($sformatf("window %0d still has %0d puts and %0d atomics outstanding", window, puts_out[window],
                       atomics_out[window]));
    for (int slice = 0; slice < SLICES; slice++) begin
      reg_expect(slice_register(slice, SLICE_PARKED), 0, 32'hFFFF_FFFF, $sformatf("slice %0d parked", slice));
      reg_expect(slice_register(slice, SLICE_ATOMICS), 0, 32'hFFFF_FFFF, $sformatf("slice %0d atomics", slice));
      if (ignored_known[slice])
        reg_expect(slice_register(slice, SLICE_IGNORED), expect_ignored[slice], 32'hFFFF,
                   $sformatf("slice %0d ignored completions", slice));
    end
    for (int port = 0; port < PORTS; port++)
      if (errors_known[port]) begin
        reg_expect(REG_ERR_COUNT + 16'(port), {capture_valid[port], 15'd0, 16'(expect_errors[port])}, 32'h8000_FFFF,
                   $sformatf("port %0d header errors", port));
        if (capture_valid[port]) begin
          reg_expect(REG_ERR_HEADER + 16'(2 * port), capture_header[port][31:0], 32'hFFFF_FFFF, "first bad header");
          reg_expect(REG_ERR_HEADER + 16'(2 * port + 1), capture_header[port][63:32], 32'hFFFF_FFFF,
                     "first bad header");
        end
      end
  endtask

  // ---------------------------------------------------------------------------
  // resets

  task automatic core_reset(int length);
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic reg_reset(int length);
    @(negedge reg_clk);
    reg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    repeat (length) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n <= 1'b1;
  endtask

  // STATUS acknowledges only once the core is ready
  task automatic wait_core_ready();
    reg_expect(REG_STATUS, 32'd1, 32'd1, "core ready");
    if (core_in_reset || cycle < reset_rise + CLEAR_CYCLES)
      fail("core ready too early");
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;

    // Watch the dispatch channels once the reset has been held for its minimum length. Before that the
    // synchronized reset may not yet have reached the output registers, whose power-up state is arbitrary.
    repeat (CORE_RESET_MIN) @(posedge core_clk);
    powered_up = 1;
    repeat (40 - CORE_RESET_MIN) @(posedge core_clk);
    @(negedge reg_clk);
    reg_rst_n <= 1'b1;
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    checks_on = 1;
    wait_core_ready();
    read_epochs();
    $display("reset done at cycle %0d, epochs %0d %0d %0d %0d %0d %0d %0d %0d", cycle, slice_epoch[0], slice_epoch[1],
             slice_epoch[2], slice_epoch[3], slice_epoch[4], slice_epoch[5], slice_epoch[6], slice_epoch[7]);
  endtask

  // ---------------------------------------------------------------------------
  // directed cases

  task automatic run_case(string file);
    int          pc;
    logic [31:0] word;
    logic [7:0]  operation;
    int          id;
    for (int index = 0; index < CASE_WORDS; index++)
      case_words[index] = 32'hFF00_0000;
    $readmemh(file, case_words);
    $display("case %s", file);
    pc = 0;
    forever begin
      word = case_words[pc];
      operation = word[31:24];
      case (operation)
        CASE_REQUEST: begin
          id = int'(word[15:0]);
          request_data[id] = {case_words[pc + 1], case_words[pc + 2], case_words[pc + 3], case_words[pc + 4]};
          request_expect[id] = byte'(word[19:16]);
          request_completed[id] = 0;
          if (request_data[id][79:64] != word[15:0])
            fail($sformatf("case request %0d carries handle %0d", id, request_data[id][79:64]));
          if (id >= next_id)
            next_id = id + 1;
          push_request(int'(word[23:20]), id);
          pc += 5;
        end
        CASE_COMPLETE: begin
          case_completion(word, case_words[pc + 1], case_words[pc + 2]);
          pc += 3;
        end
        CASE_WAIT: begin
          core_cycles(int'(word[23:0]));
          pc += 1;
        end
        CASE_QUIET: begin
          wait_quiet(int'(word[23:0]), $sformatf("case word %0d", pc));
          pc += 1;
        end
        CASE_CHECK: begin
          id = int'(word[15:0]);
          if ((request_state[id] == DISPATCHED) != word[16]) begin
            if (word[16])
              fail($sformatf("request %0d is not dispatched, the case expects it dispatched", id));
            else
              fail($sformatf("request %0d is dispatched, the case expects it parked or held", id));
          end
          pc += 1;
        end
        CASE_REG_WRITE: begin
          reg_write_word(word[15:0], case_words[pc + 1]);
          pc += 2;
        end
        CASE_REG_READ: begin
          reg_expect(word[15:0], case_words[pc + 1], case_words[pc + 2], $sformatf("case word %0d", pc));
          pc += 3;
        end
        CASE_READY: begin
          for (int channel = 0; channel < CHANNELS; channel++)
            ready_mode[channel] = int'(word[4 * channel +: 4]);
          pc += 1;
        end
        CASE_REGION: begin
          write_region(word[10:0], {case_words[pc + 1], case_words[pc + 2], case_words[pc + 3], case_words[pc + 4]});
          pc += 5;
        end
        CASE_AUTO: begin
          auto_delay = int'(word[7:0]);
          if (auto_delay > 0)
            complete_outstanding();
          pc += 1;
        end
        CASE_LABEL: begin
          $display("case step %0d at cycle %0d", word[23:0], cycle);
          pc += 1;
        end
        CASE_END: begin
          $display("case %s done at cycle %0d", file, cycle);
          return;
        end
        default: begin
          fail($sformatf("case word %0d: unknown operation %h", pc, word));
          return;
        end
      endcase
      if (pc >= CASE_WORDS - 8) begin
        fail("case runs past its end");
        return;
      end
    end
  endtask

  task automatic case_completion(logic [31:0] head, logic [31:0] template, logic [31:0] overrides);
    int          id;
    int          link;
    logic [31:0] word;
    int          slice;
    longint      start;
    id = int'(head[15:0]);
    link = int'(head[23:20]);
    if (head[16]) begin
      start = cycle;
      while (request_state[id] != DISPATCHED && cycle - start < 4000)
        @(negedge core_clk);
      if (request_state[id] != DISPATCHED) begin
        fail($sformatf("case completes request %0d, which never dispatched", id));
        return;
      end
      word = completion_of(id);
      request_completed[id] = 1;
      if (overrides[0])
        word[31:30] = template[31:30];
      if (overrides[1])
        word[29:19] = template[29:19];
      if (overrides[2])
        word[18:14] = template[18:14];
      word[13:11] = request_epoch[id][2:0] + template[13:11];
    end else begin
      word = template;
      slice = int'(word[21:19]);
      word[13:11] = slice_epoch[slice] + template[13:11];
      if (head[17])
        for (int tag = TAGS - 1; tag >= 0; tag--)
          if (!tag_busy[slice][tag])
            word[18:14] = 5'(tag);
    end
    completion_queue[link].push_back(word);
    completion_expect[link].push_back(int'(head[18]));
  endtask

  // ---------------------------------------------------------------------------
  // tests

  task automatic set_mix(int put, int get, int atomic, int fence);
    weight_put = put;
    weight_get = get;
    weight_atomic = atomic;
    weight_fence = fence;
  endtask

  // send atomics alone, on one word a slice, so that heads wait and completions wake them
  task automatic wake_every_slice(int cycles);
    set_mix(0, 0, 100, 0);
    atomic_pool = 1;
    auto_least = 2;
    auto_delay = 8;
    generate_on = 1;
    core_cycles(cycles);
    generate_on = 0;
    drain(4000);
    atomic_pool = 0;
  endtask

  task automatic test_workload();
    longint first;
    longint start_count;
    longint in_flight;
    longint quiet_latency;
    real    rate;
    configure_windows(2, -1, 8'hFF);
    pattern = SPREAD;
    windows_per_slice = 2;

    // make heads wait and wake in every slice before anything is measured
    $display("workload: atomic waits and wakes in every slice, 80 cycles");
    wake_every_slice(80);
    latency_max = 0;
    all_valid_cycles = 0;

    // latency with no completion competing for a slice
    $display("workload: gets and messages alone, 400 cycles");
    set_mix(0, 50, 0, 0);
    auto_delay = 0;
    generate_on = 1;
    core_cycles(400);
    quiet_latency = latency_max;

    // the rated mix with completions
    $display("workload: four ports, four slices a cycle, with completions, 2400 cycles");
    set_mix(25, 35, 10, 0);
    auto_least = 2;
    auto_delay = 8;
    for (int count = 0; count < 64; count++)
      latency_count[count] = 0;
    core_cycles(300);
    first = cycle;
    start_count = dispatched_total;
    in_flight = accepted_total - dispatched_total;
    for (int step = 0; step < 4; step++) begin
      core_cycles(500);
      $display("workload: cycle %0d, %0d dispatched, %0d completions taken", cycle, dispatched_total, taken_total);
    end

    // end the window where as many requests are in flight as at its start
    for (int extra = 0; extra < 64 && accepted_total - dispatched_total != in_flight; extra++)
      core_cycles(1);
    if (accepted_total - dispatched_total != in_flight)
      fail("the workload never returned to its starting occupancy");
    rate = 1000.0 * real'(dispatched_total - start_count) / real'(cycle - first);
    $display("workload: %0d dispatches in %0d cycles", dispatched_total - start_count, cycle - first);
    for (int count = 0; count < 64; count++)
      if (latency_count[count] != 0)
        $display("workload: %0d requests took %0d cycles", latency_count[count], count);
    generate_on = 0;
    $display("workload: all four ingress valid in %0d cycles", all_valid_cycles);
    drain(4000);
    $display("FIGURE requests_per_kcycle %0.1f", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_uncontended_cycles %0d", quiet_latency);
    if (all_valid_cycles < 2000)
      fail("the workload did not hold all four ingress ports valid for 2000 cycles");
    if (rate < RATED_PER_KCYCLE)
      fail($sformatf("the workload moved %0.1f requests per 1000 cycles, below the rated %0.1f", rate, RATED_PER_KCYCLE));
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("a request of the workload took %0d cycles, more than %0d", latency_max, LATENCY_LIMIT));
  endtask

  task automatic test_random();
    longint first;
    longint start_count;
    real    rate;
    clear_counters();
    configure_windows(3, 2, 8'hFF);
    pattern = UNIFORM;
    windows_per_slice = 3;
    auto_least = 2;

    // rate with uniform windows and the workload's mix
    set_mix(25, 35, 10, 0);
    auto_delay = 8;
    windows_per_slice = 2;
    $display("random: uniform windows, ready high");
    generate_on = 1;
    core_cycles(200);
    first = cycle;
    start_count = dispatched_total;
    core_cycles(800);
    rate = 1000.0 * real'(dispatched_total - start_count) / real'(cycle - first);
    $display("random: %0.1f dispatches per 1000 cycles", rate);

    // every opcode, rejects, bad headers and shared atomic words, with per-channel stalls
    windows_per_slice = 3;
    set_mix(25, 20, 15, 5);
    reject_percent = 4;
    bad_percent = 2;
    atomic_pool = 4;
    auto_delay = 30;
    for (int step = 0; step < 4; step++) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        ready_mode[channel] = 1 + random_below(3);
      $display("random: cycle %0d, ready modes %0d %0d %0d %0d", cycle, ready_mode[0], ready_mode[1], ready_mode[2],
               ready_mode[3]);
      core_cycles(400);
      $display("random: %0d dispatched, %0d rejected, %0d dropped", dispatched_total, rejected_total, dropped_total);
    end
    generate_on = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      ready_mode[channel] = 0;
    drain(6000);
    $display("FIGURE random_requests_per_kcycle %0.1f", rate);
  endtask

  // Measure the dispatches of one slice over 600 cycles, after 100 cycles of warm-up. The run fails when
  // they fill less than least_share of the cycles, within SLOT_SLACK issue slots at the window's edges.
  task automatic measure_one_slice(string what, real least_share, output real rate);
    longint first;
    longint start_count;
    longint dispatched;
    generate_on = 1;
    core_cycles(100);
    first = cycle;
    start_count = dispatched_total;
    core_cycles(600);
    dispatched = dispatched_total - start_count;
    rate = 1000.0 * real'(dispatched) / real'(cycle - first);
    generate_on = 0;
    $display("one_slice: %s, %0.1f dispatches per 1000 cycles", what, rate);
    if (real'(dispatched) < least_share * real'(cycle - first) - real'(SLOT_SLACK))
      fail($sformatf("one_slice: %s: %0d dispatches in %0d cycles, fewer than %0.3f of the cycles less %0d",
                     what, dispatched, cycle - first, least_share, SLOT_SLACK));
    drain(4000);
  endtask

  // Park an atomic behind another to its word in each slice of a round, and wake it with that one's
  // completion. The waiter's own completion comes last, so that the measurement that follows starts
  // right after an atomic completion in each slice.
  task automatic wake_round(int round);
    int          waiters [$];
    int          id;
    int          slice;
    longint      start;
    bit          done;
    logic [47:0] address;
    auto_delay = 0;
    for (int port = 0; port < PORTS; port++) begin
      slice = port + 4 * round;
      address = RANGE_BASE + 48'h8_0000 + 48'(8 * (next_id % 1024));
      for (int index = 0; index < 2; index++) begin
        id = next_id;
        next_id++;
        request_data[id] = make_request({8'(index), 3'(slice)}, OP_ATOMIC, address, 8'd0, HANDLER, 16'(id));
        request_expect[id] = 0;
        request_completed[id] = 0;
        push_request(port, id);
        if (index == 1)
          waiters.push_back(id);
      end
    end
    wait_quiet(2000, "atomics before the wake");
    foreach (waiters[index])
      if (request_state[waiters[index]] == DISPATCHED)
        fail($sformatf("atomic %0d left while another atomic to its word was outstanding", waiters[index]));
    auto_least = 2;
    auto_delay = 4;
    complete_outstanding();
    start = cycle;
    do begin
      @(negedge core_clk);
      done = stimulus_empty();
      foreach (waiters[index])
        done &= request_state[waiters[index]] == DISPATCHED && request_completed[waiters[index]];
    end while (!done && cycle - start < 2000);
    if (!done)
      fail("woken atomics did not leave");
    auto_delay = 0;
  endtask

  // feed each slice of a round from its own port at a request a cycle
  task automatic measure_round(int round, inout real lowest);
    longint first;
    longint start_count [SLICES];
    int     slice;
    real    rate;
    pattern = BY_PORT;
    port_round = round;
    port_mask = 4'hF;
    windows_per_slice = 2;
    set_mix(0, 50, 0, 0);
    auto_delay = 0;
    generate_on = 1;
    core_cycles(100);
    first = cycle;
    for (int number = 0; number < SLICES; number++)
      start_count[number] = slice_dispatched[number];
    core_cycles(600);
    generate_on = 0;
    for (int port = 0; port < PORTS; port++) begin
      slice = port + 4 * round;
      rate = 1000.0 * real'(slice_dispatched[slice] - start_count[slice]) / real'(cycle - first);
      $display("one_slice: slice %0d, gets and messages after a wake, %0.1f dispatches per 1000 cycles", slice, rate);
      if (rate < SLICE_PER_KCYCLE)
        fail($sformatf("slice %0d took %0.1f requests per 1000 cycles, below one a cycle", slice, rate));
      if (rate < lowest)
        lowest = rate;
    end
    drain(4000);
  endtask

  // Feed each slice of a round with gets and atomics whose completions return. With nothing parked,
  // each completion takes one issue slot from the requests and nothing else does, so requests and
  // completions together fill every cycle, within the few completions still on their way.
  task automatic measure_shared_round(int round);
    longint first;
    longint start_dispatched [SLICES];
    longint start_taken [SLICES];
    longint used;
    int     slice;
    pattern = BY_PORT;
    port_round = round;
    port_mask = 4'hF;
    windows_per_slice = 2;
    set_mix(0, 50, 25, 0);
    atomic_pool = 0;
    auto_least = 2;
    auto_delay = 8;
    generate_on = 1;
    core_cycles(100);
    first = cycle;
    for (int number = 0; number < SLICES; number++) begin
      start_dispatched[number] = slice_dispatched[number];
      start_taken[number] = slice_taken[number];
    end
    core_cycles(600);
    generate_on = 0;
    for (int port = 0; port < PORTS; port++) begin
      slice = port + 4 * round;
      used = slice_dispatched[slice] - start_dispatched[slice] + slice_taken[slice] - start_taken[slice];
      $display("one_slice: slice %0d, %0d requests and %0d completions in %0d cycles", slice,
               slice_dispatched[slice] - start_dispatched[slice], slice_taken[slice] - start_taken[slice], cycle - first);
      if (used < cycle - first - SLOT_SLACK)
        fail($sformatf("slice %0d used %0d issue slots for requests and completions in %0d cycles", slice, used,
                       cycle - first));
    end
    drain(4000);
  endtask

  // Park an atomic, with a get behind it, at the head of every window index once. Index i is taken in
  // slice i % 8, and the indices go in two halves by parity, so that no two windows of a half differ
  // in one bit. All heads of a slice wait for one word, so each completion wakes all that are left.
  // Dispatch is stalled at first, so that releases wait for room and asks overflow to probes.
  task automatic wake_every_window();
    int          id;
    int          slice;
    logic [10:0] window;
    logic [47:0] address;
    for (int index = 4; index < 256; index++)
      write_region({8'(index), 3'(index % SLICES)}, entry_of(0, 4'hF, HANDLER));
    for (int half = 0; half < 2; half++) begin
      $display("one_slice: atomics wait at the head of every window index of parity %0d", half);

      // hold one word in each slice from a window outside the half
      auto_delay = 0;
      for (slice = 0; slice < SLICES; slice++) begin
        id = next_id;
        next_id++;
        address = RANGE_BASE + 48'h9_0000 + 48'(8 * slice);
        request_data[id] = make_request({8'(slice == 0 ? 1 : 0), 3'(slice)}, OP_ATOMIC, address, 8'd0, HANDLER, 16'(id));
        request_expect[id] = 0;
        request_completed[id] = 0;
        push_request(slice % PORTS, id);
      end
      wait_quiet(2000, "atomics that hold the words");

      // queue an atomic and a get in every window of the half
      for (int index = 0; index < 256; index++)
        if ($countones(index) % 2 == half) begin
          slice = index % SLICES;
          window = {8'(index), 3'(slice)};
          address = RANGE_BASE + 48'h9_0000 + 48'(8 * slice);
          for (int step = 0; step < 2; step++) begin
            id = next_id;
            next_id++;
            request_data[id] = make_request(window, step == 0 ? OP_ATOMIC : OP_GET, address, 8'd0, HANDLER, 16'(id));
            request_expect[id] = 0;
            request_completed[id] = 0;
            push_request(slice % PORTS, id);
          end
        end
      wait_quiet(4000, "atomics waiting at the heads");

      // release them with dispatch stalled, then with dispatch free
      for (int channel = 0; channel < CHANNELS; channel++)
        ready_mode[channel] = 1;
      auto_least = 2;
      auto_delay = 6;
      complete_outstanding();
      core_cycles(400);
      for (int channel = 0; channel < CHANNELS; channel++)
        ready_mode[channel] = 0;
      drain(8000);
    end
  endtask

  task automatic test_one_slice();
    real plain;
    real loaded;
    configure_windows(4, 3, 8'hFF);
    wake_every_window();

    // measure every slice right after a wake in it
    plain = 1.0e9;
    for (int round = 0; round < 2; round++) begin
      $display("one_slice: wakes in slices %0d to %0d, then a request a cycle into each", 4 * round, 4 * round + 3);
      wake_round(round);
      measure_round(round, plain);
      measure_shared_round(round);
    end

    // Measure slice 0 with puts and their completions, which come back faster than the slice takes
    // them. A completion yields the issue slot to requests for two cycles and then goes first, so the
    // slice issues two requests and then one completion. A top that lands more completions on the slice
    // than its two credits allow fills the slice's completion FIFO, whose completions then go first at
    // once and take the requests' slots.
    pattern = ONE_SLICE;
    one_slice = 0;
    windows_per_slice = 2;
    port_mask = 4'b0011;
    set_mix(100, 0, 0, 0);
    auto_least = 2;
    auto_delay = 6;
    measure_one_slice("puts with their completions", PUT_SHARE, loaded);

    // Load each slice in turn with atomics that meet on two words, fences, ordered puts and
    // completions, so that probes wait behind requests while completions press.
    pattern = BY_PORT;
    port_mask = 4'hF;
    windows_per_slice = 4;
    set_mix(20, 25, 35, 5);
    atomic_pool = 2;
    auto_least = 2;
    auto_delay = 12;
    for (int round = 0; round < 2; round++) begin
      $display("one_slice: waits and wakes under load in slices %0d to %0d, 1200 cycles", 4 * round, 4 * round + 3);
      port_round = round;
      generate_on = 1;
      core_cycles(1200);
      generate_on = 0;
      drain(8000);
    end
    atomic_pool = 0;
    $display("FIGURE one_slice_requests_per_kcycle %0.1f", plain);
    $display("FIGURE one_slice_completed_requests_per_kcycle %0.1f", loaded);
  endtask

  task automatic test_case(string name);
    run_case({"tests/cases/", name, ".hex"});
    for (int channel = 0; channel < CHANNELS; channel++)
      ready_mode[channel] = 0;
  endtask

  // completions of the old epoch, offered through reset and clearing
  task automatic offer_stale(int count);
    logic [31:0] word;
    for (int number = 0; number < count; number++) begin
      word = {2'(number % 2), 11'({8'(number % 2), 3'(number % SLICES)}), 5'(number % TAGS),
              slice_epoch[number % SLICES] - 3'd1, 11'd0};
      completion_queue[number % LINKS].push_back(word);
      completion_expect[number % LINKS].push_back(1);
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int          held [$];
    int          stale [$];
    configure_windows(2, -1, 8'hFF);
    clear_counters();
    pattern = UNIFORM;
    windows_per_slice = 2;
    set_mix(30, 30, 20, 0);
    auto_least = 4;
    auto_delay = 20;

    // reset in mid-traffic, every port offered a transfer throughout
    $display("core_reset: traffic, then a reset of 12 cycles");
    generate_on = 1;
    core_cycles(300 + random_below(100));
    auto_delay = 0;
    offer_stale(40);
    fork
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "identity read across a core reset");
      begin
        core_reset(12);
        core_cycles(CLEAR_CYCLES + 8);
      end
    join
    for (int port = 0; port < PORTS; port++)
      $display("core_reset: ingress %0d ready again at cycle %0d (reset released at %0d)", port, first_ready[port],
               reset_rise);
    for (int port = 0; port < PORTS; port++)
      if (first_ready[port] == 0 || first_ready[port] < reset_rise + CLEAR_CYCLES)
        fail($sformatf("ingress %0d ready at cycle %0d after the reset", port, first_ready[port]));
    generate_on = 0;
    auto_delay = 8;
    drain(4000);
    read_epochs();
    check_staging(0);
    check_staging(7);
    forget_staging();

    // a completion of the old epoch never frees a new atomic's entry
    $display("core_reset: stale completions against new atomics");
    clear_counters();
    configure_windows(2, -1, 8'h0F);
    auto_delay = 0;
    for (int number = 0; number < 8; number++) begin
      held.push_back(next_id);
      request_data[next_id] = make_request({8'(number % 2), 3'(number % 4)}, number < 6 ? OP_ATOMIC : OP_PUT,
                                           RANGE_BASE + 48'(8 * number), 8'd0, HANDLER, 16'(next_id));
      request_expect[next_id] = 0;
      @(negedge core_clk);
      push_request(number % PORTS, next_id);
      next_id++;
    end
    wait_quiet(2000, "new atomics");
    foreach (held[index]) begin
      data = completion_of(held[index]);
      data[13:11] = data[13:11] - 3'd1;
      completion_queue[index % LINKS].push_back(data);
      completion_expect[index % LINKS].push_back(1);
    end
    wait_quiet(2000, "stale completions");
    for (int slice = 0; slice < 4; slice++)
      reg_expect(slice_register(slice, SLICE_ATOMICS), (slice < 2) ? 2 : 1, 32'hFFFF_FFFF, "atomics still held");

    // two resets in a row: a three-bit epoch still tells the old completion
    $display("core_reset: two resets in a row, then a completion from before both");
    stale.delete();
    foreach (held[index])
      stale.push_back(int'(completion_of(held[index])));
    core_reset(10);
    wait_core_ready();
    core_reset(10);
    wait_core_ready();
    read_epochs();
    clear_counters();
    forget_staging();
    configure_windows(2, -1, 8'h0F);
    held.delete();
    for (int number = 0; number < 8; number++) begin
      held.push_back(next_id);
      request_data[next_id] = make_request({8'(number % 2), 3'(number % 4)}, number < 6 ? OP_ATOMIC : OP_PUT,
                                           RANGE_BASE + 48'(8 * number), 8'd0, HANDLER, 16'(next_id));
      request_expect[next_id] = 0;
      @(negedge core_clk);
      push_request(number % PORTS, next_id);
      next_id++;
    end
    wait_quiet(2000, "atomics after two resets");
    foreach (stale[index]) begin
      completion_queue[index % LINKS].push_back(32'(stale[index]));
      completion_expect[index % LINKS].push_back(1);
    end
    wait_quiet(2000, "completions from two resets back");
    for (int slice = 0; slice < 4; slice++) begin
      reg_expect(slice_register(slice, SLICE_ATOMICS), (slice < 2) ? 2 : 1, 32'hFFFF_FFFF, "atomics after old completions");
      reg_expect(slice_register(slice, SLICE_IGNORED), 2, 32'hFFFF, "old completions ignored");
    end
    auto_delay = 6;
    complete_outstanding();
    wait_quiet(2000, "completions after two resets");
  endtask

  // a register access cut by reg_rst_n at a given register-clock edge
  task automatic cut_access(bit write, logic [15:0] address, logic [31:0] data, int edge_number, int length);
    if (write && address[15] && address[5:0] < 4)
      staging_word_known[address[14:12]][address[1:0]] = 0;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    for (int step = 0; step < edge_number; step++) begin
      @(posedge reg_clk);
      if (reg_ack)
        reg_req <= 1'b0;
    end
    @(negedge reg_clk);
    reg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    repeat (length) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n <= 1'b1;
  endtask

  // a write whose request stays high through a register reset is made again when the reset ends
  task automatic held_access(logic [15:0] address, logic [31:0] data, int edge_number);
    int waited;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= address;
    reg_wdata <= data;
    repeat (edge_number) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (4) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < REG_TIMEOUT);
    if (!reg_ack)
      fail($sformatf("write of %h held through a register reset at edge %0d is never acknowledged", address,
                     edge_number));
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < REG_TIMEOUT);
    if (reg_ack)
      fail($sformatf("acknowledge of %h never fell after a register reset", address));
    note_register_write(address, data);
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] words [4];
    int          slice;
    slice = 2;
    configure_windows(2, -1, 8'hFF);
    for (int word = 0; word < 4; word++) begin
      words[word] = 32'h5EED_0000 + 32'(word);
      reg_write_word(slice_register(slice, word), words[word]);
    end
    pattern = UNIFORM;
    windows_per_slice = 2;
    set_mix(20, 40, 10, 0);
    auto_least = 2;
    auto_delay = 12;
    generate_on = 1;
    for (int write = 0; write < 2; write++)
      for (int edge_number = 0; edge_number < 12; edge_number++) begin
        value = 32'hC0DE_0000 | 32'(edge_number << 4) | 32'(write);
        $display("reg_reset: %s cut at register edge %0d", write ? "write" : "read", edge_number);
        cut_access(write[0], slice_register(slice, 1), value, edge_number, 4);

        // an access in the first cycle after the reset
        reg_read_word(slice_register(slice, 1), data);
        if (write && data != words[1] && data != value)
          fail($sformatf("staging word after a cut write reads %h, expected %h or %h", data, words[1], value));
        if (!write && data != words[1])
          fail($sformatf("staging word after a cut read reads %h, expected %h", data, words[1]));
        words[1] = data;
        for (int word = 0; word < 4; word += 2)
          reg_expect(slice_register(slice, word), words[word], 32'hFFFF_FFFF, "staging word beside the cut access");
      end
    for (int edge_number = 0; edge_number < 10; edge_number++) begin
      value = 32'hBEEF_0000 | 32'(edge_number);
      $display("reg_reset: write held through a reset at register edge %0d", edge_number);
      held_access(slice_register(slice, 1), value, edge_number);
      reg_expect(slice_register(slice, 1), value, 32'hFFFF_FFFF, "staging word written across a register reset");
    end
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "identity");

    // the region table kept its entries
    reg_write_word(slice_register(slice, SLICE_CMD), 32'd1);
    reg_expect(slice_register(slice, 3), entry_of(0, 4'hF, HANDLER) >> 96, 32'hFFFF_FFFF, "region entry after resets");
    reg_expect(slice_register(slice, 0), RANGE_BASE[31:0], 32'hFFFF_FFFF, "region entry after resets");
    generate_on = 0;
  endtask

  // a core reset of the least length at each core cycle of one register write
  task automatic core_reset_in_access(int offset, logic [31:0] value);
    logic [31:0] data;
    fork
      reg_access(1'b1, slice_register(1, 2), value, data);
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        repeat (offset) @(posedge core_clk);
        core_reset(8);
      end
    join
    reg_read_word(slice_register(1, 2), data);
    if (data != value)
      fail($sformatf("write cut by a core reset at offset %0d reads back %h, expected %h", offset, data, value));
  endtask

  task automatic test_min_resets();
    logic [31:0] data;
    logic [31:0] previous;
    pattern = UNIFORM;
    windows_per_slice = 2;
    set_mix(25, 30, 15, 5);
    auto_least = 2;
    auto_delay = 16;
    configure_windows(2, -1, 8'hFF);

    // core reset alone, from a random state
    for (int round = 0; round < 3; round++) begin
      generate_on = 1;
      core_cycles(50 + random_below(300));
      $display("min_resets: core reset of 8 cycles at cycle %0d", cycle);
      core_reset(8);
      wait_core_ready();
      generate_on = 0;
      drain(4000);
      forget_staging();
      configure_windows(2, -1, 8'h03 << (2 * round));
    end
    read_epochs();

    // register reset alone, in mid-access, from a random state
    for (int round = 0; round < 3; round++) begin
      generate_on = 1;
      core_cycles(random_below(100));
      $display("min_resets: register reset of 4 cycles at cycle %0d", cycle);
      cut_access(round[0], slice_register(3, 0), 32'hABCD_0000 + 32'(round), random_below(8), 4);
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "identity after a register reset");
    end

    // both together, with random overlap
    for (int round = 0; round < 3; round++) begin
      core_cycles(random_below(200));
      $display("min_resets: both resets at cycle %0d", cycle);
      fork
        core_reset(8);
        begin
          core_cycles(random_below(12));
          reg_reset(4);
        end
      join
      wait_core_ready();
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "identity after both resets");
    end
    generate_on = 0;
    drain(4000);
    read_epochs();

    // each cycle of a register write between the clocks, core and register resets
    $display("min_resets: core reset in each cycle of a register write");
    for (int offset = 0; offset < 72; offset += 1)
      core_reset_in_access(offset, 32'h7000_0000 + 32'(offset));
    read_epochs();
    $display("min_resets: register reset in each register cycle of a read and a write");
    reg_write_word(slice_register(4, 1), 32'h0B0B_0B0B);
    reg_write_word(slice_register(4, 3), 32'h0C0C_FFFF);
    previous = 32'h0C0C_FFFF;
    for (int edge_number = 0; edge_number < 10; edge_number++) begin
      cut_access(1'b0, slice_register(4, 1), 32'd0, edge_number, 4);
      reg_expect(slice_register(4, 1), 32'h0B0B_0B0B, 32'hFFFF_FFFF, "staging word after a cut read");
      cut_access(1'b1, slice_register(4, 3), 32'h0C0C_0000 + 32'(edge_number), edge_number, 4);
      reg_read_word(slice_register(4, 3), data);
      if (data != 32'h0C0C_0000 + 32'(edge_number) && data != previous)
        fail($sformatf("staging word after a cut write reads %h, expected %h or %h", data,
                       32'h0C0C_0000 + 32'(edge_number), previous));
      previous = data;
    end
    $display("min_resets: both resets in one register write");
    for (int offset = 0; offset < 6; offset++) begin
      fork
        cut_access(1'b1, slice_register(5, 0), 32'h0D0D_0000, 1 + offset, 4);
        begin
          @(posedge reg_clk);
          repeat (4 * offset) @(posedge core_clk);
          core_reset(8);
        end
      join
      wait_core_ready();
    end
    read_epochs();
    forget_staging();
    configure_windows(2, -1, 8'hFF);
    generate_on = 1;
    core_cycles(200);
    generate_on = 0;
  endtask

  task automatic test_full();
    test_case("full");
  endtask

  task automatic test_registers();
    logic [31:0] word;
    test_case("registers");
    for (int slice = 0; slice < SLICES; slice++)
      reg_expect(slice_register(slice, SLICE_EPOCH), slice_epoch[slice], 32'h7, "epoch");

    // count ignored completions past bit 9 of IGNORED in every slice
    $display("registers: 600 completions of an old epoch to every slice");
    clear_counters();
    for (int number = 0; number < 600; number++)
      for (int slice = 0; slice < SLICES; slice++) begin
        word = {2'(number % 2), 8'(number % 4), 3'(slice), 5'(number % TAGS), slice_epoch[slice] - 3'd1, 11'd0};
        completion_queue[slice % LINKS].push_back(word);
        completion_expect[slice % LINKS].push_back(1);
      end
    wait_quiet(8000, "old completions");
    for (int slice = 0; slice < SLICES; slice++)
      reg_expect(slice_register(slice, SLICE_IGNORED), 600, 32'hFFFF_FFFF, $sformatf("slice %0d ignored completions", slice));
  endtask

  function automatic int stall_request(logic [10:0] window);
    int id;
    id = next_id;
    next_id++;
    request_data[id] = make_request(window, OP_GET, RANGE_BASE + 48'(64 * random_below(16000)), 8'd0, HANDLER, 16'(id));
    request_expect[id] = 0;
    request_completed[id] = 0;
    return id;
  endfunction

  function automatic longint others_dispatched();
    longint total;
    total = 0;
    for (int slice = 0; slice < SLICES; slice++)
      if (slice != stall_slice)
        total += slice_dispatched[slice];
    return total;
  endfunction

  // One channel holds a word of slice S while the other three are free. The words behind it in S wait,
  // and the other seven slices must keep the three free channels busy in every cycle.
  task automatic test_dispatch_stall();
    logic [10:0] window;
    int          held_id;
    int          held_channel;
    int          later [STALL_LATER];
    longint      start;
    longint      first;
    longint      start_others;
    longint      start_channel [CHANNELS];
    longint      others;
    longint      released;
    bit          done;

    // one window in each slice, every opcode permitted
    configure_windows(1, -1, 8'hFF);
    stall_slice = random_below(SLICES);
    window = {8'd0, 3'(stall_slice)};
    auto_delay = 0;
    $display("dispatch_stall: slice %0d holds the stalled word", stall_slice);

    // offer the first get with channel 0 alone ready
    ready_mode[0] = 0;
    for (int channel = 1; channel < CHANNELS; channel++)
      ready_mode[channel] = READY_LOW;
    core_cycles(2);
    held_id = stall_request(window);
    push_request(0, held_id);

    // Lower the ready of the word's channel in the middle of the cycle in which the word appears. The
    // driver's ready is set at the clock edge and would let the word through at the next one.
    held_channel = -1;
    start = cycle;
    while (held_channel < 0 && cycle - start < 200) begin
      @(negedge core_clk);
      for (int channel = 0; channel < CHANNELS; channel++)
        if (dispatch_valid[channel]) begin
          if (int'(dispatch_data[channel][79:64]) != held_id)
            fail($sformatf("dispatch %0d offers request %0d, only request %0d was sent", channel,
                           dispatch_data[channel][79:64], held_id));
          else if (held_channel < 0)
            held_channel = channel;
        end
    end
    if (held_channel < 0) begin
      fail($sformatf("request %0d never reached a dispatch channel", held_id));
      return;
    end
    dispatch_ready[held_channel] = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++)
      ready_mode[channel] = channel == held_channel ? READY_LOW : 0;
    $display("dispatch_stall: request %0d offered on channel %0d at cycle %0d, channel held from then on", held_id,
             held_channel, cycle);

    // queue four more gets of S behind the held word
    for (int number = 0; number < STALL_LATER; number++) begin
      later[number] = stall_request(window);
      push_request(0, later[number]);
    end
    start = cycle;
    while (ingress_queue[0].size() != 0 && cycle - start < 200)
      @(negedge core_clk);
    if (ingress_queue[0].size() != 0)
      fail($sformatf("ingress 0 took %0d of the %0d later gets", STALL_LATER - ingress_queue[0].size(), STALL_LATER));
    core_cycles(2 * LATENCY_LIMIT);
    $display("dispatch_stall: %0d later gets of slice %0d accepted by cycle %0d", STALL_LATER, stall_slice, cycle);

    // gets on every port to the other seven slices in turn
    pattern = OTHER_SLICES;
    stall_turn = 0;
    windows_per_slice = 1;
    port_mask = 4'hF;
    set_mix(0, 100, 0, 0);
    generate_on = 1;
    core_cycles(200);

    // count the transfers over the window
    first = cycle;
    start_others = others_dispatched();
    for (int channel = 0; channel < CHANNELS; channel++)
      start_channel[channel] = channel_dispatched[channel];
    for (int step = 0; step < 4; step++) begin
      core_cycles(STALL_WINDOW / 4);
      $display("dispatch_stall: cycle %0d, %0d dispatches of the other slices in %0d cycles, channels %0d %0d %0d %0d",
               cycle, others_dispatched() - start_others, cycle - first, channel_dispatched[0] - start_channel[0],
               channel_dispatched[1] - start_channel[1], channel_dispatched[2] - start_channel[2],
               channel_dispatched[3] - start_channel[3]);
    end
    others = others_dispatched() - start_others;
    generate_on = 0;
    $display("dispatch_stall: %0d dispatches of the other slices in %0d cycles, at least %0d required", others,
             cycle - first, STALL_LEAST);
    if (others < STALL_LEAST)
      fail($sformatf("three free channels carried %0d dispatches of the other slices in %0d cycles, below %0d",
                     others, cycle - first, STALL_LEAST));
    if (slice_dispatched[stall_slice] != 0)
      fail($sformatf("slice %0d dispatched %0d words while its first word was held", stall_slice,
                     slice_dispatched[stall_slice]));

    // let the other slices empty, with S still held
    start = cycle;
    while (!(stimulus_empty() && pending == STALL_LATER + 1) && cycle - start < 4000)
      @(negedge core_clk);
    core_cycles(QUIET_GAP);
    if (pending != STALL_LATER + 1) begin
      fail($sformatf("%0d requests wait with the channel held, expected the %0d of slice %0d", pending,
                     STALL_LATER + 1, stall_slice));
      report_waiting();
    end
    if (!dispatch_valid[held_channel] || int'(dispatch_data[held_channel][79:64]) != held_id)
      fail($sformatf("channel %0d no longer offers request %0d", held_channel, held_id));

    // free the held channel and watch the words of S leave
    released = cycle;
    dispatch_ready[held_channel] = 1'b1;
    ready_mode[held_channel] = 0;
    $display("dispatch_stall: channel %0d ready again at cycle %0d", held_channel, cycle);
    start = cycle;
    do begin
      @(negedge core_clk);
      done = request_state[held_id] == DISPATCHED;
      foreach (later[number])
        done &= request_state[later[number]] == DISPATCHED;
    end while (!done && cycle - start < 200);
    if (!done) begin
      fail($sformatf("the words of slice %0d did not all leave after channel %0d was freed", stall_slice,
                     held_channel));
      report_waiting();
      return;
    end
    $display("dispatch_stall: request %0d left at cycle %0d, later gets at %0d %0d %0d %0d", held_id,
             request_left[held_id], request_left[later[0]], request_left[later[1]], request_left[later[2]],
             request_left[later[3]]);
    if (request_left[held_id] != released + 1)
      fail($sformatf("request %0d left at cycle %0d, not at the first edge with its channel ready (%0d)", held_id,
                     request_left[held_id], released + 1));
    if (request_left[later[0]] <= request_left[held_id])
      fail($sformatf("request %0d of slice %0d left at cycle %0d, not after the held request %0d at %0d", later[0],
                     stall_slice, request_left[later[0]], held_id, request_left[held_id]));
    for (int number = 1; number < STALL_LATER; number++)
      if (request_left[later[number]] <= request_left[later[number - 1]])
        fail($sformatf("request %0d of slice %0d left at cycle %0d, not after request %0d at %0d", later[number],
                       stall_slice, request_left[later[number]], later[number - 1], request_left[later[number - 1]]));
  endtask

  // ---------------------------------------------------------------------------
  // main

  initial begin
    clear_state();
    cycle_limit = 400000;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    $display("test %s, seed %0d, core clock %0.3f ns, register clock %0.3f ns", test_name, seed, core_period,
             reg_period);
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "one_slice": test_one_slice();
      "order": test_case("order");
      "errors": test_case("errors");
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "min_resets": test_min_resets();
      "full": test_full();
      "registers": test_registers();
      "slices": test_case("slices");
      "dispatch_stall": test_dispatch_stall();
      default: fail({"unknown test ", test_name});
    endcase
    final_checks();
    $display("summary: %0d accepted, %0d dispatched, %0d rejected, %0d dropped, %0d completions taken, %0d ignored, %0d register accesses, %0d cycles",
             accepted_total, dispatched_total, rejected_total, dropped_total, taken_total, ignored_total,
             register_total, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
