module trg_top_tb;

  import top_model_pkg::*;
  import tile_model_pkg::stream_word_t;
  import tile_model_pkg::OP_WRITE;
  import tile_model_pkg::OP_READ;
  import tile_model_pkg::cmp_address;
  import tile_model_pkg::seq_address;
  import tile_model_pkg::lvl_address;
  import tile_model_pkg::NUM_CMP;

  localparam real RO_PERIOD_NS = 1.6;
  localparam real RO_PHASE_NS = 0.373;
  localparam int RESET_CYCLES = 16;

  // ro_tready stays low this long after rst_n falls, so the reset has passed
  // the readout side's synchronizer (three ro_clk edges) before the held beat
  // can be accepted.
  localparam int HOLD_AFTER_CORE_RESET = 10;
  localparam int RESET_SYNC_EDGES = 2;      // two-flop synchronizer from rst_n to the first word taken
  localparam int HOST_OUTSTANDING = 6;
  localparam int HOST_SPACING = 16;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_VIRUS = 2;
  localparam int GEN_RANDOM = 3;
  localparam int GEN_SHORT = 4;

  localparam int HOST_WORKLOAD = 0;
  localparam int HOST_RANDOM = 1;
  localparam int HOST_RESET_VALUES = 2;
  localparam int HOST_CHAINS = 3;

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic ro_clk;
  logic ro_rst_n;
  logic [511:0] st_data;
  logic [63:0] st_valid;
  logic [7:0] st_sof;
  logic [7:0] st_eof;
  logic [7:0] st_abort;
  logic [7:0] st_fcs_err;
  logic [7:0] st_cfg;
  logic [127:0] ro_tdata;
  logic ro_tvalid;
  logic ro_tready;
  logic ro_tlast;
  logic [2:0] ro_tid;
  logic [1:0] ro_tuser;
  logic [4:0] scan_out;

  trg_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ro_clk(ro_clk),
    .ro_rst_n(ro_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out),
    .st_data(st_data),
    .st_valid(st_valid),
    .st_sof(st_sof),
    .st_eof(st_eof),
    .st_abort(st_abort),
    .st_fcs_err(st_fcs_err),
    .st_cfg(st_cfg),
    .ro_tdata(ro_tdata),
    .ro_tvalid(ro_tvalid),
    .ro_tready(ro_tready),
    .ro_tlast(ro_tlast),
    .ro_tid(ro_tid),
    .ro_tuser(ro_tuser)
  );

  // CLOCKS
  real period_ns;
  string test_name;
  int seed;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ro_clk = 1'b0;
    #(RO_PHASE_NS);
    forever #(RO_PERIOD_NS / 2.0) ro_clk = ~ro_clk;
  end

  typedef struct {
    byte unsigned values[$];
  } byte_queue_t;

  // BENCH STATE
  top_model model;
  stream_word_t pending[NUM_STREAMS][$];
  stream_word_t driven[NUM_STREAMS];
  bit driven_from_queue[NUM_STREAMS];
  int generator[NUM_STREAMS];
  int release_edges;
  bit step_next;
  bit counting_words;
  longint words_taken;
  longint window_cycles;
  longint last_busy_cycle;
  longint core_edges;

  int records_issued[NUM_STREAMS];
  int responses_seen[NUM_STREAMS];
  longint last_record_cycle[NUM_STREAMS];
  int header_tids[$];
  logic [127:0] header_data[$];
  int response_tids[$];
  int reads_during_own_drain;
  longint next_action[NUM_STREAMS];
  longint last_stop[NUM_STREAMS];
  longint last_arm[NUM_STREAMS];
  int read_pick[NUM_STREAMS];
  int tile_registers[$];

  int ready_mode;
  int ready_percent;
  int hold_last_of;
  bit port_live;
  int ro_low_edges;
  int ro_high_edges;
  bit ro_deep_reset;
  bit previous_stalled;
  beat_t previous_beat;

  // FAILURE

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (%.1f ns, core cycle %0d)", message, $realtime, model.cycle);
    $finish;
  endfunction

  function automatic void check_model();
    if (model.errors.size() != 0)
      fail(model.errors[0]);
    if (model.ambiguities.size() != 0)
      fail({"stimulus the specification leaves open: ", model.ambiguities[0]});
  endfunction

  // WORDS

  function automatic stream_word_t idle_word();
    return '0;
  endfunction

  // Valid-looking commands that must vanish while the core is in reset
  function automatic stream_word_t junk_word();
    stream_word_t word;
    word = '0;
    case ($urandom_range(2))
      0: word = word_maker::command(OP_READ, 1'b1, REG_CAP_STATUS, '0);
      1: word = word_maker::command(OP_READ, 1'b0, 16'h0000, '0);
      default: begin
        word.data = {$urandom, $urandom};
        word.valid = 8'hFF;
        word.sof = 1'b1;
        word.eof = 1'b1;
      end
    endcase
    return word;
  endfunction

  function automatic stream_word_t random_data_word(bit sof, bit eof, int bytes);
    stream_word_t word;
    word = '0;
    word.data = {$urandom, $urandom};
    word.valid = 8'((16'd1 << bytes) - 16'd1);
    word.sof = sof;
    word.eof = eof;
    return word;
  endfunction

  // CORE DRIVER

  always @(posedge clk) begin
    stream_word_t taken[NUM_STREAMS];
    core_edges++;
    if (step_next) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        taken[s] = driven[s];
        if (counting_words && driven_from_queue[s])
          words_taken++;
      end
      if (counting_words)
        window_cycles++;
      model.step(taken);
      check_model();
    end
    else
      model.core_reset_cycle();

    if (!rst_n)
      release_edges = 0;
    else if (release_edges < RESET_SYNC_EDGES)
      release_edges++;
    step_next = rst_n && release_edges >= RESET_SYNC_EDGES;

    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (!step_next) begin
        driven[s] = junk_word();
        driven_from_queue[s] = 0;
      end
      else if (pending[s].size() != 0) begin
        driven[s] = pending[s].pop_front();
        driven_from_queue[s] = 1;
      end
      else begin
        driven[s] = idle_word();
        driven_from_queue[s] = 0;
      end
      if (step_next && (driven[s].valid != 8'h00 || driven[s].cfg))
        last_busy_cycle = model.cycle + 1;
      st_data[64*s +: 64] <= driven[s].data;
      st_valid[8*s +: 8] <= driven[s].valid;
      st_sof[s] <= driven[s].sof;
      st_eof[s] <= driven[s].eof;
      st_abort[s] <= driven[s].abort;
      st_fcs_err[s] <= driven[s].fcs_err;
      st_cfg[s] <= driven[s].cfg;
    end
  end

  // GENERATORS
  // Frames are queued one at a time, so commands put in front go out next.

  always @(posedge clk) begin
    for (int s = 0; s < NUM_STREAMS; s++)
      if (generator[s] != GEN_NONE && pending[s].size() < 2)
        case (generator[s])
          GEN_WORKLOAD: queue_bytes(s, ip_frame(s, workload_length()), 3, $urandom_range(199) == 0,
                                    $urandom_range(99) == 0, 1 + $urandom_range(1));
          GEN_VIRUS: queue_virus_frame(s);
          GEN_SHORT: queue_bytes(s, random_bytes(1 + $urandom_range(31)), 20, $urandom_range(20) == 0,
                                 $urandom_range(20) == 0, 2);
          default: queue_bytes(s, random_bytes(1 + $urandom_range(120)), 20, $urandom_range(30) == 0,
                               $urandom_range(30) == 0, $urandom_range(3));
        endcase
  end

  function automatic int workload_length();
    case ($urandom_range(9))
      0, 1, 2, 3: return 40 + $urandom_range(60);
      4, 5: return 100 + $urandom_range(500);
      6, 7: return 576;
      8: return 1500;
      default: return 28 + $urandom_range(1480);
    endcase
  endfunction

  // PPP over SONET with IPv4: address, control, protocol, then the IP header.
  function automatic byte_queue_t ip_frame(int s, int length);
    byte_queue_t frame;
    frame.values.push_back(8'hFF);
    frame.values.push_back(8'h03);
    frame.values.push_back(8'h00);
    frame.values.push_back(8'h21);
    frame.values.push_back(8'h45);
    frame.values.push_back(8'h00);
    frame.values.push_back(8'((length - 4) >> 8));
    frame.values.push_back(8'(length - 4));
    for (int i = 0; i < 4; i++)
      frame.values.push_back(8'($urandom));
    frame.values.push_back(8'h40);
    frame.values.push_back(($urandom_range(3) == 0) ? 8'h11 : 8'h06);
    frame.values.push_back(8'($urandom));
    frame.values.push_back(8'($urandom));
    frame.values.push_back(8'd10);
    frame.values.push_back(8'd0);
    frame.values.push_back(8'(s));
    frame.values.push_back(8'd1);
    frame.values.push_back(8'd10);
    frame.values.push_back(8'd1);
    frame.values.push_back(8'($urandom_range(3)));
    frame.values.push_back(8'($urandom_range(15)));
    while (frame.values.size() < length)
      frame.values.push_back(8'($urandom));
    return frame;
  endfunction

  function automatic byte_queue_t random_bytes(int length);
    byte_queue_t bytes;
    for (int i = 0; i < length; i++)
      bytes.values.push_back(8'($urandom));
    return bytes;
  endfunction

  // Idle words go between data words of a frame at random, up to max_gap after it.
  function automatic void queue_bytes(int s, byte_queue_t frame, int idle_percent, bit abort, bit fcs_err,
                                      int max_gap);
    stream_word_t word;
    int length;
    int words;
    int count;
    length = frame.values.size();
    words = (length + 7) / 8;
    for (int w = 0; w < words; w++) begin
      if (w > 0 && idle_percent > 0 && $urandom_range(99) < idle_percent)
        pending[s].push_back(idle_word());
      word = '0;
      count = (length - 8 * w > 8) ? 8 : length - 8 * w;
      for (int i = 0; i < count; i++)
        word.data[8*i +: 8] = frame.values[8*w + i];
      word.valid = 8'((16'd1 << count) - 16'd1);
      word.sof = w == 0;
      word.eof = w == words - 1;
      word.abort = word.eof && abort;
      word.fcs_err = word.eof && fcs_err;
      pending[s].push_back(word);
    end
    for (int i = 0; i < max_gap; i++)
      if ($urandom_range(1) == 0)
        pending[s].push_back(idle_word());
  endfunction

  function automatic void queue_virus_frame(int s);
    int words;
    stream_word_t word;
    words = 2 + $urandom_range(22);
    for (int w = 0; w < words; w++) begin
      word = random_data_word(w == 0, w == words - 1, (w == words - 1) ? 1 + $urandom_range(7) : 8);
      word.abort = word.eof && $urandom_range(49) == 0;
      word.fcs_err = word.eof && $urandom_range(49) == 0;
      pending[s].push_back(word);
    end
  endfunction

  // PORT MONITOR

  always @(negedge ro_clk) begin
    case (ready_mode)
      READY_LOW: ro_tready <= 1'b0;
      READY_HIGH: ro_tready <= 1'b1;
      default: ro_tready <= $urandom_range(99) < ready_percent;
    endcase
    if (hold_last_of >= 0 && ro_tvalid === 1'b1 && ro_tlast === 1'b1 && int'(ro_tid) == hold_last_of
        && ro_tuser == KIND_ENTRY)
      ro_tready <= 1'b0;
  end

  always @(posedge ro_clk) begin
    beat_t beat;
    bit must_be_low;
    if (!ro_rst_n) begin
      ro_low_edges++;
      ro_high_edges = 0;
      if (ro_low_edges >= 4)
        ro_deep_reset = 1;
    end
    else begin
      ro_high_edges++;
      ro_low_edges = 0;
      if (ro_high_edges > 3)
        ro_deep_reset = 0;
    end
    must_be_low = (!ro_rst_n && ro_low_edges >= 4) || (ro_rst_n && ro_deep_reset);

    beat.data = ro_tdata;
    beat.tid = ro_tid;
    beat.user = ro_tuser;
    beat.last = ro_tlast;

    if (port_live) begin
      if ($isunknown(ro_tvalid))
        fail("ro_tvalid unknown");
      if (must_be_low && ro_tvalid)
        fail("ro_tvalid high while the readout domain is in reset");
      if (ro_tvalid && $isunknown(beat))
        fail($sformatf("offered beat has unknown bits: %s", beat_text(beat)));
      if (ro_tvalid && !model.something_due())
        fail($sformatf("ro_tvalid high with nothing due: %s", beat_text(beat)));
      if (previous_stalled && ro_rst_n && ro_low_edges == 0 && ro_high_edges > 3) begin
        if (!ro_tvalid)
          fail($sformatf("offered beat withdrawn before it was accepted: %s", beat_text(previous_beat)));
        else if (beat != previous_beat)
          fail($sformatf("offered beat changed before it was accepted: %s, was %s", beat_text(beat),
                         beat_text(previous_beat)));
      end
      if (ro_tvalid && ro_tready && !must_be_low) begin
        if (beat.user == KIND_HEADER && !model.packet_open) begin
          header_tids.push_back(int'(beat.tid));
          header_data.push_back(beat.data);
        end
        if (beat.user == KIND_RESPONSE && !model.packet_open) begin
          response_tids.push_back(int'(beat.tid));
          responses_seen[beat.tid]++;
        end
        model.accept(beat);
        check_model();
      end
      previous_stalled = ro_tvalid && !ro_tready && ro_rst_n;
      previous_beat = beat;
    end
  end

  // COMMANDS

  function automatic void put(int s, stream_word_t word, bit front);
    if (front)
      pending[s].push_front(word);
    else
      pending[s].push_back(word);
  endfunction

  function automatic void tile_write(int s, int address, logic [31:0] data, bit front = 0);
    put(s, word_maker::command(OP_WRITE, 1'b0, 16'(address), data), front);
  endfunction

  function automatic void tile_read(int s, int address, bit front = 0);
    put(s, word_maker::command(OP_READ, 1'b0, 16'(address), '0), front);
    records_issued[s]++;
    last_record_cycle[s] = model.cycle;
  endfunction

  function automatic void top_write(int s, logic [15:0] address, logic [31:0] data, bit front = 0);
    put(s, word_maker::command(OP_WRITE, 1'b1, address, data), front);
  endfunction

  function automatic void top_read(int s, logic [15:0] address, bit front = 0);
    put(s, word_maker::command(OP_READ, 1'b1, address, '0), front);
    records_issued[s]++;
    last_record_cycle[s] = model.cycle;
    if (model.ring_state[s] == RING_DRAINING)
      reads_during_own_drain++;
  endfunction

  // A command the block must refuse, so it is answered
  function automatic void refused_command(int s, int kind, bit front = 0);
    put(s, word_maker::refused(kind, 1'($urandom_range(1)), $urandom, $urandom_range(99)), front);
    records_issued[s]++;
    last_record_cycle[s] = model.cycle;
  endfunction

  function automatic int outstanding(int s);
    return records_issued[s] - responses_seen[s];
  endfunction

  // The host's rule: few reads outstanding and at least 16 cycles apart.
  function automatic bit host_may_read(int s);
    return outstanding(s) < HOST_OUTSTANDING && model.cycle >= last_record_cycle[s] + HOST_SPACING;
  endfunction

  function automatic void set_comparator(int s, int c, logic [63:0] value, logic [63:0] mask, int offset,
                                         bit any_word, bit enable);
    tile_write(s, cmp_address(c, 0), value[31:0]);
    tile_write(s, cmp_address(c, 1), value[63:32]);
    tile_write(s, cmp_address(c, 2), mask[31:0]);
    tile_write(s, cmp_address(c, 3), mask[63:32]);
    tile_write(s, cmp_address(c, 4), {enable, 14'd0, any_word, 16'(offset)});
  endfunction

  function automatic void set_level(int s, int q, int level, logic [23:0] condition, bit and_mode, int next,
                                    bit arm, bit trigger, int target);
    tile_write(s, lvl_address(q, level, 0), {8'd0, condition});
    tile_write(s, lvl_address(q, level, 1), {26'd0, trigger, arm, 1'b0, 2'(next), and_mode});
    tile_write(s, lvl_address(q, level, 2), 32'(target));
  endfunction

  function automatic logic [31:0] cap_cfg_value(int post_count, int select, bit arm_sequencer);
    return {21'd0, arm_sequencer, 2'(select), 8'(post_count)};
  endfunction

  function automatic logic [5:0] xt_field(int tile, int sequencer, bit enable);
    return {enable, 3'(tile), 2'(sequencer)};
  endfunction

  // WAITS

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ro_cycles(int count);
    repeat (count) @(posedge ro_clk);
  endtask

  // Until every queued word has left the tiles
  task automatic wait_sent();
    for (int s = 0; s < NUM_STREAMS; s++)
      while (pending[s].size() != 0)
        @(posedge clk);
    cycles(tile_model_pkg::LATENCY + 2);
  endtask

  task automatic wait_delivered(int limit);
    int waited;
    waited = 0;
    cycles(12);
    while (!model.all_delivered()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail("records still due at the time limit");
    end
  endtask

  // Until the port has been quiet long enough for its FIFO state to reach the core
  task automatic wait_quiet(int limit);
    wait_sent();
    cycles(10);
    wait_delivered(limit);
    cycles(2 * SETTLE_CYCLES);
  endtask

  task automatic ready_low_settled();
    ready_mode = READY_LOW;
    ro_cycles(4);
  endtask

  // RESETS

  // The port must be stalled with a beat on it, or have nothing coming.
  task automatic core_reset(int length, int ready_after);
    beat_t beat;
    bit offered;
    if (ready_after < HOLD_AFTER_CORE_RESET)
      fail("bench: ro_tready raised too soon after the core reset");
    @(negedge clk);
    if (ro_tready !== 1'b0)
      fail("bench: core reset needs ro_tready low");
    offered = ro_tvalid;
    if (!offered && (model.something_due() || model.cycle < last_busy_cycle + 12))
      fail("bench: core reset needs a stalled beat or a quiet port");
    beat.data = ro_tdata;
    beat.tid = ro_tid;
    beat.user = ro_tuser;
    beat.last = ro_tlast;
    #(period_ns * 0.2);
    model.core_reset_assert(offered, beat);
    check_model();
    rst_n = 1'b0;
    step_next = 0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      pending[s].delete();
      records_issued[s] = responses_seen[s];
    end
    for (int i = 0; i < length; i++) begin
      @(posedge clk);
      if (i == ready_after)
        ready_mode = READY_HIGH;
    end
    #(period_ns * 0.3);
    rst_n = 1'b1;
    ready_mode = READY_HIGH;
  endtask

  // Returns at the core edge after which the reset has ended, so words queued
  // now go out in the first cycle after it.
  task automatic wait_core_released();
    while (!step_next)
      @(posedge clk);
  endtask

  task automatic readout_reset(int length);
    if (ro_tready !== 1'b0)
      fail("bench: readout reset needs ro_tready low");
    @(posedge ro_clk);
    #(RO_PERIOD_NS * 0.3);
    model.readout_reset_assert();
    check_model();
    ro_rst_n = 1'b0;
    ro_cycles(length);
    #(RO_PERIOD_NS * 0.4);
    ro_rst_n = 1'b1;
    model.readout_reset_release();
  endtask

  // Sets ro_tready for the first readout cycle after the reset has ended.
  task automatic readout_access_after_release();
    ro_cycles(2);
    ready_mode = READY_HIGH;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ro_rst_n = 1'b0;
    ro_tready = 1'b0;
    ready_mode = READY_LOW;
    hold_last_of = -1;
    cycles(RESET_CYCLES);
    #(period_ns * 0.3);
    ro_rst_n = 1'b1;
    ro_cycles(6);
    port_live = 1;
    ready_mode = READY_HIGH;
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait_core_released();
  endtask

  // TESTS

  // WORKLOAD

  function automatic void configure_workload(int s);
    tile_write(s, 16'h0001, 44);
    tile_write(s, 16'h0002, 1400);
    set_comparator(s, 0, 64'h0000_0045_2100_03FF, 64'h0000_00FF_FFFF_FFFF, 0, 0, 1);
    set_comparator(s, 1, 64'h06, 64'hFF, 13, 0, 1);
    set_comparator(s, 2, 64'h07, 64'hFF, 23, 0, 1);
    set_comparator(s, 3, 64'hAA00_0000_0000_0000, 64'hFF00_0000_0000_0000, 0, 1, 1);
    set_level(s, 0, 0, 24'h000002, 0, 0, 0, 1, 12 + s);
    set_level(s, 1, 0, 24'h080000, 0, 1, 1, 0, 1);
    set_level(s, 1, 1, 24'h100000, 0, 0, 0, 1, 1);
    set_level(s, 2, 0, 24'h000001, 0, 1, 0, 0, 5);
    set_level(s, 2, 1, 24'h060000, 0, 0, 0, 1, 1);
    for (int q = 0; q < 3; q++)
      tile_write(s, seq_address(q, 0), 32'd1);
    top_write(s, REG_XT_SEL, {12'd0, xt_field(s, 2, 1), xt_field((s + 1) % NUM_STREAMS, 0, 1)});
    top_write(s, REG_CAP_CFG, cap_cfg_value(32 + 16 * (s % 4), 0, 0));
    top_write(s, REG_CAP_CMD, CMD_ARM);
  endfunction

  function automatic void host_read(int s, int pick);
    case (pick % 9)
      0, 1, 2, 3: tile_read(s, 16'h0010 + 16'(pick % 9), 1);
      4: tile_read(s, seq_address(0, 2), 1);
      5: tile_read(s, seq_address(1, 1), 1);
      6: top_read(s, REG_MISS_COUNT, 1);
      7: top_read(s, REG_CAP_STATUS, 1);
      default: top_read(s, REG_DROP_COUNT, 1);
    endcase
  endfunction

  function automatic void workload_action(int s);
    next_action[s] = model.cycle + 40;
    if (model.ring_state[s] == RING_IDLE)
      top_write(s, REG_CAP_CMD, CMD_ARM, 1);
    else if (host_may_read(s)) begin
      host_read(s, read_pick[s]);
      read_pick[s]++;
    end
  endfunction

  // Armed and triggered rings are cleared, stopped ones drain.
  // A clear to a ring one entry short of POST_COUNT is itself that last
  // entry, so it would meet a stopped ring, which the specification leaves
  // open. That ring gets a stop instead and drains.
  task automatic wind_down();
    for (int s = 0; s < NUM_STREAMS; s++)
      generator[s] = GEN_NONE;
    wait_sent();
    cycles(12);
    for (int s = 0; s < NUM_STREAMS; s++)
      if (model.ring_state[s] == RING_TRIGGERED && model.ring_post_left[s] == 1)
        top_write(s, REG_CAP_CMD, CMD_STOP);
      else if (model.ring_state[s] == RING_ARMED || model.ring_state[s] == RING_TRIGGERED)
        top_write(s, REG_CAP_CMD, CMD_CLEAR);
    wait_quiet(8000);
  endtask

  task automatic test_workload();
    for (int s = 0; s < NUM_STREAMS; s++)
      configure_workload(s);
    wait_sent();
    for (int s = 0; s < NUM_STREAMS; s++)
      generator[s] = GEN_WORKLOAD;
    cycles(40);
    counting_words = 1;
    run_hosts(HOST_WORKLOAD, 4000);
    counting_words = 0;
    $display("FIGURE words_per_cycle %.3f", real'(words_taken) / real'(window_cycles));
    wind_down();
    expect_reached(model.packets_matched >= NUM_STREAMS, "a drained ring on every stream");
    expect_reached(model.overwritten_packets > 0, "a ring that wrapped");
    expect_reached(reads_during_own_drain > 0, "a read while the same stream drains");
  endtask

  // VIRUS

  function automatic void configure_virus(int s);
    logic [63:0] mask;
    logic [23:0] condition;
    logic [31:0] xt;
    for (int c = 0; c < NUM_CMP; c++) begin
      mask = '0;
      mask[8 * $urandom_range(7) + $urandom_range(7)] = 1'b1;
      mask[8 * $urandom_range(7) + $urandom_range(7)] = 1'b1;
      set_comparator(s, c, {$urandom, $urandom}, mask, $urandom_range(15), 1, 1);
    end
    for (int q = 0; q < 4; q++)
      for (int level = 0; level < 4; level++) begin
        condition = '0;
        for (int k = 0; k < 3; k++)
          condition[$urandom_range(NUM_CMP - 1)] = 1'b1;
        condition[16 + $urandom_range(3)] = 1'b1;
        if (q == 1)
          condition[20 + $urandom_range(3)] = 1'b1;
        set_level(s, q, level, condition, 0, (level + 1) % 4, q == 3, q != 3 && level % 2 == 1,
                  1 + $urandom_range(2));
      end
    for (int q = 0; q < 4; q++)
      tile_write(s, seq_address(q, 0), 32'd1);
    xt = '0;
    for (int i = 0; i < 4; i++)
      xt[6*i +: 6] = xt_field($urandom_range(7), $urandom_range(2), 1);
    top_write(s, REG_XT_SEL, xt);
    top_write(s, REG_CAP_CFG, cap_cfg_value(255, 3, 0));
    top_write(s, REG_CAP_CMD, CMD_ARM);
  endfunction

  task automatic test_virus();
    for (int s = 0; s < NUM_STREAMS; s++)
      configure_virus(s);
    wait_sent();
    for (int s = 0; s < NUM_STREAMS; s++)
      generator[s] = GEN_VIRUS;
    cycles(16);
    $display("FIGURE virus_start_ns %.1f", $realtime);
    counting_words = 1;
    cycles(2000);
    counting_words = 0;
    $display("FIGURE virus_end_ns %.1f", $realtime);
    $display("FIGURE virus_words_per_cycle %.3f", real'(words_taken) / real'(window_cycles));
    for (int s = 0; s < NUM_STREAMS; s++)
      generator[s] = GEN_NONE;
    wait_sent();
    for (int s = 0; s < NUM_STREAMS; s++)
      expect_reached(model.ring_state[s] == RING_ARMED, $sformatf("ring %0d writing to the end", s));
    for (int s = 0; s < NUM_STREAMS; s++)
      top_write(s, REG_CAP_CMD, (s == 0 || s == 5) ? CMD_STOP : CMD_CLEAR);
    wait_quiet(4000);
    expect_reached(model.packets_matched == 2 && model.overwritten_packets == 2, "two full rings drained");
  endtask

  // RESPONSE OVERFLOW

  // Slow port: grants come one at a time, and every stream still waiting
  // must appear within any nine packets. Streams 0, 2 and 5 alone test a
  // winner that is not the first after the one served last.
  task automatic slow_port_round(logic [7:0] streams);
    int count;
    int window_end;
    int seen[NUM_STREAMS];
    ready_low_settled();
    count = 0;
    for (int s = 0; s < NUM_STREAMS; s++)
      if (streams[s]) begin
        count++;
        for (int k = 0; k < 12; k++)
          tile_read(s, cmp_address(k % 5, k % 4));
      end
    wait_sent();
    cycles(150);
    response_tids.delete();
    ready_mode = READY_RANDOM;
    ready_percent = 15;
    wait_delivered(12000);
    ready_mode = READY_HIGH;
    cycles(200);
    model.settle_leftovers();
    check_model();

    window_end = 7 * count;
    if (response_tids.size() < window_end)
      fail($sformatf("only %0d responses survived the slow overflow", response_tids.size()));
    for (int first = 0; first + 9 <= window_end; first++) begin
      foreach (seen[s])
        seen[s] = 0;
      for (int i = first; i < first + 9; i++)
        seen[response_tids[i]]++;
      foreach (seen[s])
        if (streams[s] && seen[s] == 0)
          fail($sformatf("stream %0d waited more than nine packets around response %0d", s, first));
    end
  endtask

  task automatic test_overflow();
    int first;
    int seen[NUM_STREAMS];
    for (int s = 0; s < NUM_STREAMS; s++) begin
      for (int c = 0; c < 5; c++)
        for (int field = 0; field < 4; field++)
          tile_write(s, cmp_address(c, field), {8'(s), 8'(c), 8'(field), 8'hA5});
      top_write(s, REG_XT_SEL, 32'h0011_1111 * (s + 1));
      top_write(s, REG_CAP_CFG, cap_cfg_value(10 + s, s % 4, 0));
    end
    wait_quiet(2000);

    ready_low_settled();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      for (int c = 0; c < 5; c++)
        for (int field = 0; field < 4; field++)
          tile_read(s, cmp_address(c, field));
      top_read(s, REG_XT_SEL);
      top_read(s, REG_CAP_CFG);
      refused_command(s, 0);
      refused_command(s, 4);
      refused_command(s, 6);
    end
    wait_sent();
    cycles(150);
    response_tids.delete();
    ready_mode = READY_HIGH;
    wait_delivered(4000);
    cycles(200);
    model.settle_leftovers();
    check_model();

    // Round-robin by packet: every stream had responses waiting throughout.
    if (response_tids.size() < 64)
      fail($sformatf("only %0d responses survived the overflow", response_tids.size()));
    for (first = 0; first + 8 <= 64; first++) begin
      foreach (seen[s])
        seen[s] = 0;
      for (int i = first; i < first + 8; i++)
        seen[response_tids[i]]++;
      foreach (seen[s])
        if (seen[s] != 1)
          fail($sformatf("responses not round-robin by stream around response %0d", first));
    end
    expect_reached(model.drops_seen > 0, "a dropped response");

    slow_port_round(8'hFF);
    slow_port_round(8'b0010_0101);

    for (int s = 0; s < NUM_STREAMS; s++)
      top_read(s, REG_DROP_COUNT);
    wait_quiet(2000);
    for (int s = 0; s < NUM_STREAMS; s++) begin
      top_write(s, REG_DROP_COUNT, 32'hFFFF_FFFF);
      top_read(s, REG_DROP_COUNT);
    end
    wait_quiet(2000);
  endtask

  // CORE RESET ALONE

  // Every tile and top register away from its reset value
  function automatic void write_everything(int s);
    logic [63:0] mask;
    tile_write(s, 16'h0001, 32'd40 + 32'(s));
    tile_write(s, 16'h0002, 32'd1200 + 32'(s));
    for (int k = 0; k < 4; k++)
      tile_write(s, 16'h0010 + 16'(k), $urandom);
    for (int c = 0; c < NUM_CMP; c++) begin
      mask = '0;
      mask[$urandom_range(63)] = 1'b1;
      set_comparator(s, c, {$urandom, $urandom}, mask, $urandom_range(40), $urandom_range(1), 1);
    end
    for (int q = 0; q < 4; q++) begin
      for (int level = 0; level < 4; level++)
        set_level(s, q, level, 24'($urandom) & 24'h0F3FFF, 0, $urandom_range(3), 1, 1, 1 + $urandom_range(3));
      tile_write(s, seq_address(q, 0), 32'd1);
    end
    top_write(s, REG_XT_SEL, xt_field((s + 3) % 8, 1, 1) << 6 | xt_field(s, 0, 1));
    top_write(s, REG_CAP_CFG, cap_cfg_value(60 + 8 * s, s % 4, 0));
    top_write(s, REG_CAP_CMD, CMD_ARM);
  endfunction

  function automatic void list_tile_registers();
    tile_registers.delete();
    for (int a = 0; a <= 2; a++)
      tile_registers.push_back(a);
    for (int k = 0; k < 4; k++)
      tile_registers.push_back('h10 + k);
    for (int c = 0; c < NUM_CMP; c++)
      for (int field = 0; field < 5; field++)
        tile_registers.push_back(cmp_address(c, field));
    for (int q = 0; q < 4; q++) begin
      for (int field = 0; field < 3; field++)
        tile_registers.push_back(seq_address(q, field));
      for (int level = 0; level < 4; level++)
        for (int field = 0; field < 3; field++)
          tile_registers.push_back(lvl_address(q, level, field));
    end
  endfunction

  // Starts in the first cycle after a reset: the tile registers are shared
  // out over the streams, every stream reads its own top registers.
  function automatic void reset_value_action(int s);
    logic [15:0] top_registers[6];
    int index;
    top_registers = '{REG_CAP_CFG, REG_CAP_STATUS, REG_XT_SEL, REG_DROP_COUNT, REG_MISS_COUNT, REG_BIST_STATUS};
    if (!host_may_read(s))
      return;
    index = read_pick[s];
    if (index < 6)
      top_read(s, top_registers[index]);
    else if (s + NUM_STREAMS * (index - 6) < tile_registers.size())
      tile_read(s, tile_registers[s + NUM_STREAMS * (index - 6)]);
    else
      return;
    read_pick[s]++;
  endfunction

  task automatic read_reset_values_all();
    for (int s = 0; s < NUM_STREAMS; s++)
      read_pick[s] = 0;
    run_hosts(HOST_RESET_VALUES, 500);
  endtask

  task automatic wait_ring_packet_open(int tid, int beats, int limit);
    int waited;
    waited = 0;
    while (!(model.packet_open && model.open_is_ring && model.open_index >= beats
             && (tid < 0 || model.open_tid == tid))) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail("bench: no ring packet in flight");
    end
  endtask

  task automatic test_core_reset();
    beat_t beat;

    // Mid-drain, port stalled, both FIFO pointers well away from zero
    for (int s = 0; s < NUM_STREAMS; s++)
      write_everything(s);
    wait_sent();
    for (int s = 0; s < NUM_STREAMS; s++)
      generator[s] = GEN_WORKLOAD;
    cycles(300);
    for (int s = 0; s < NUM_STREAMS; s++)
      if (model.ring_state[s] == RING_ARMED || model.ring_state[s] == RING_TRIGGERED)
        top_write(s, REG_CAP_CMD, CMD_STOP, 1);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_ring_packet_open(-1, 40, 4000);
    ready_low_settled();
    ro_cycles(30);
    if (!ro_tvalid)
      fail("bench: nothing offered before the core reset");
    for (int s = 0; s < NUM_STREAMS; s++)
      generator[s] = GEN_NONE;
    core_reset(RESET_CYCLES, HOLD_AFTER_CORE_RESET);
    wait_core_released();
    expect_reached(model.terminations_seen == 1, "terminating beat during the reset");

    // First cycle after the reset: an arm, data words and reads
    top_write(0, REG_CAP_CMD, CMD_ARM);
    for (int s = 1; s < 4; s++)
      pending[s].push_back(random_data_word(1, 1, 8));
    for (int s = 4; s < NUM_STREAMS; s++)
      tile_read(s, 16'h0000);
    read_reset_values_all();
    for (int i = 0; i < 30; i++)
      pending[0].push_back(random_data_word(i == 0, i == 29, 8));
    top_write(0, REG_CAP_CMD, CMD_STOP);
    wait_quiet(3000);

    // Stalled on a single-beat response: held, then nothing more
    ready_low_settled();
    for (int s = 0; s < NUM_STREAMS; s++)
      top_read(s, REG_CAP_CFG);
    wait_sent();
    cycles(20);
    if (!(ro_tvalid && ro_tuser == KIND_RESPONSE))
      fail("bench: no response offered before the core reset");
    core_reset(RESET_CYCLES, RESET_CYCLES - 1);
    wait_core_released();
    top_write(3, REG_CAP_CFG, cap_cfg_value(20, 2, 0));
    top_write(3, REG_CAP_CMD, CMD_ARM);
    for (int s = 0; s < NUM_STREAMS; s++)
      top_read(s, REG_CAP_STATUS);
    wait_quiet(2000);
    expect_reached(model.terminations_seen == 1, "no terminating beat after a whole packet");

    // Quiet port, ring 3 writing: idle and empty after the reset
    for (int i = 0; i < 40; i++)
      pending[3].push_back(random_data_word(1, 1, 8));
    wait_sent();
    cycles(20);
    ready_low_settled();
    core_reset(RESET_CYCLES, RESET_CYCLES);
    wait_core_released();
    for (int s = 0; s < NUM_STREAMS; s++)
      top_read(s, REG_CAP_STATUS);
    top_read(3, REG_MISS_COUNT);
    wait_quiet(2000);
  endtask

  // READOUT RESET ALONE

  task automatic fill_ring(int s, int words);
    top_write(s, REG_CAP_CMD, CMD_ARM);
    for (int i = 0; i < words; i++)
      pending[s].push_back(random_data_word(i % 5 == 0, i % 5 == 4, 8));
    top_write(s, REG_CAP_CMD, CMD_STOP);
  endtask

  task automatic test_readout_reset();
    // Mid-drain of ring 0 with ring 1 waiting
    for (int s = 0; s < NUM_STREAMS; s++)
      top_write(s, REG_CAP_CFG, cap_cfg_value(30, 0, 0));
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    fill_ring(0, 200);
    wait_sent();
    fill_ring(1, 50);
    wait_ring_packet_open(0, 30, 3000);
    ready_low_settled();
    for (int s = 4; s < NUM_STREAMS; s++)
      top_read(s, REG_XT_SEL);
    wait_sent();
    fork
      readout_reset(40);
      begin
        cycles(SETTLE_CYCLES + 4);
        top_read(0, REG_CAP_STATUS);
        top_write(1, REG_CAP_CMD, CMD_CLEAR);
        top_read(1, REG_CAP_STATUS);
        for (int s = 2; s < NUM_STREAMS; s++)
          tile_read(s, 16'h0000);
      end
    join
    top_read(2, REG_CAP_STATUS);
    readout_access_after_release();
    wait_quiet(3000);
    expect_reached(model.packets_matched == 1, "ring 0 drained again from its header");

    // Every entry read by the drain, last beat not yet accepted
    fill_ring(2, 30);
    hold_last_of = 2;
    ready_mode = READY_HIGH;
    wait_sent();
    while (!(ro_tvalid && ro_tlast && ro_tid == 3'd2 && ro_tuser == KIND_ENTRY))
      @(posedge ro_clk);
    ro_cycles(20);
    ready_mode = READY_LOW;
    ro_cycles(2);
    hold_last_of = -1;
    readout_reset(8);
    readout_access_after_release();
    wait_quiet(3000);
    expect_reached(model.packets_matched == 2, "ring 2 drained again after its last entry");

    // Quiet port, core clock slowed: the first reset leaves the write
    // pointer anywhere, the one response puts it at 1 for the second.
    slow_core_readout_reset();
    top_read(5, REG_CAP_STATUS);
    wait_quiet(2000);
    slow_core_readout_reset();
  endtask

  // The core clock runs at 10 ns, the shift-mode period, so the core sees the
  // read side's hold many ro_clk cycles late. The read side must wait until
  // the write pointers are cleared, or its FIFO offers old slots as beats.
  task automatic slow_core_readout_reset();
    real saved_period_ns;
    saved_period_ns = period_ns;
    ready_low_settled();
    period_ns = 10.0;
    cycles(2);
    readout_reset(8);
    readout_access_after_release();
    ro_cycles(60);
    period_ns = saved_period_ns;
    cycles(4);
    wait_quiet(2000);
  endtask

  // BIST

  task automatic wait_responses(int s);
    int waited;
    waited = 0;
    while (outstanding(s) > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 4000)
        fail("bench: response overdue");
    end
  endtask

  task automatic test_bist();
    int polls;

    // Refused during capture
    top_write(2, REG_CAP_CFG, cap_cfg_value(40, 0, 0));
    top_write(2, REG_CAP_CMD, CMD_ARM);
    wait_sent();
    cycles(10);
    top_write(0, REG_BIST_CMD, 32'd1);
    wait_sent();

    // Refused during a drain, and so is a clear
    for (int i = 0; i < 40; i++)
      pending[2].push_back(random_data_word(1, 1, 8));
    top_write(2, REG_CAP_CMD, CMD_STOP);
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    wait_ring_packet_open(2, 3, 3000);
    ready_low_settled();
    top_write(0, REG_BIST_CMD, 32'd1);
    top_write(2, REG_CAP_CMD, CMD_CLEAR);
    top_read(2, REG_CAP_STATUS);
    wait_sent();
    cycles(10);
    ready_mode = READY_HIGH;
    wait_quiet(3000);

    // Start and arm in one cycle, tile 6 ready to pulse arm and trigger
    set_comparator(6, 0, 64'h21, 64'hFF, 3, 0, 1);
    set_level(6, 1, 0, 24'h000001, 0, 0, 1, 1, 1);
    top_write(6, REG_CAP_CFG, cap_cfg_value(4, 1, 1));
    wait_quiet(1000);
    top_write(3, REG_BIST_CMD, 32'd1);
    top_write(5, REG_CAP_CMD, CMD_ARM);
    wait_sent();
    if (!model.bist_running)
      fail("bench: BIST did not start");

    // During the march
    tile_write(6, seq_address(1, 0), 32'd1);
    top_write(1, REG_CAP_CMD, CMD_ARM);
    top_read(0, REG_BIST_STATUS);
    for (int f = 0; f < 20; f++) begin
      queue_bytes(6, ip_frame(6, 64), 0, 0, 0, 1);
    end
    top_read(6, REG_CAP_STATUS);
    tile_write(6, seq_address(1, 0), 32'd0);
    top_read(6, REG_MISS_COUNT);
    wait_sent();

    polls = 0;
    while (model.bist_running) begin
      cycles(200);
      top_read(0, REG_BIST_STATUS);
      wait_responses(0);
      polls++;
      if (polls > 80)
        fail("BIST never finished");
    end

    // Afterwards: idle and empty, and a ring captures only new words
    for (int s = 0; s < NUM_STREAMS; s++)
      top_read(s, REG_CAP_STATUS);
    top_read(7, REG_BIST_STATUS);
    wait_sent();
    top_write(4, REG_CAP_CFG, cap_cfg_value(0, 0, 0));
    fill_ring(4, 12);
    wait_quiet(2000);
    expect_reached(model.bist_done, "march finished");
  endtask

  // CROSS-TRIGGER ROUTING

  // Sources are sequencers 0 to 2 of every tile, and sequencer 3 of tiles on
  // one side only, so routed triggers never loop.
  function automatic logic [5:0] route_for(int s, int i, int phase);
    int source;
    int tile;
    int sequencer;
    source = (4 * s + i + 9 * phase) % 32;
    tile = source / 4;
    sequencer = source % 4;
    if (sequencer == 3 && ((phase < 2) ? tile >= s : tile <= s))
      sequencer = (s + i + phase) % 3;
    return xt_field(tile, sequencer, !(i == phase && s % 2 == 1));
  endfunction

  task automatic check_drain_order(int first);
    if (header_tids.size() != first + NUM_STREAMS)
      fail($sformatf("expected %0d ring packets, saw %0d", NUM_STREAMS, header_tids.size() - first));
    for (int i = first + 1; i < first + NUM_STREAMS; i++)
      if (header_tids[i] != (header_tids[i-1] + 1) % NUM_STREAMS)
        fail($sformatf("rings stopped together drained out of round-robin order: %0d after %0d", header_tids[i],
                       header_tids[i-1]));
  endtask

  task automatic test_xtrig();
    logic [31:0] select;
    int first;
    stream_word_t word;

    for (int s = 0; s < NUM_STREAMS; s++) begin
      for (int q = 0; q < 3; q++) begin
        set_comparator(s, q, 64'hB0 + 64'(q), 64'hFF, 0, 0, 1);
        set_level(s, q, 0, 24'(1 << q), 0, 0, 0, 1, 1);
      end
      set_level(s, 3, 0, 24'hF00000, 0, 0, 0, 1, 1);
      for (int q = 0; q < 4; q++)
        tile_write(s, seq_address(q, 0), 32'd1);
      top_write(s, REG_CAP_CFG, cap_cfg_value(255, 3, 0));
    end
    wait_sent();

    for (int phase = 0; phase < 4; phase++) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        select = '0;
        for (int i = 0; i < 4; i++)
          select[6*i +: 6] = route_for(s, i, phase);
        top_write(s, REG_XT_SEL, select);
        top_read(s, REG_XT_SEL);
        top_write(s, REG_CAP_CMD, CMD_ARM);
      end
      wait_sent();
      cycles(8);

      // One source at a time; idle destination words still get an entry
      for (int u = 0; u < NUM_STREAMS; u++)
        for (int q = 0; q < 3; q++) begin
          word = random_data_word(1, 1, 1 + $urandom_range(7));
          word.data[7:0] = 8'hB0 + 8'(q);
          pending[u].push_back(word);
          wait_sent();
          cycles(10);
        end
      cycles(20);

      first = header_tids.size();
      for (int s = 0; s < NUM_STREAMS; s++)
        top_write(s, REG_CAP_CMD, CMD_STOP);
      wait_sent();
      cycles(30);
      for (int s = 0; s < NUM_STREAMS; s++)
        top_read(s, REG_CAP_STATUS);
      wait_quiet(3000);
      check_drain_order(first);
    end

    // Arm pulses with ARM_SEQ: sequencer 0 arms on one word, triggers on a later one
    for (int s = 0; s < NUM_STREAMS; s++) begin
      set_level(s, 0, 0, 24'h000001, 0, 1, 1, 0, 1);
      set_level(s, 0, 1, 24'h000002, 0, 0, 0, 1, 2);
      tile_write(s, seq_address(0, 0), 32'd1);
      top_write(s, REG_CAP_CFG, cap_cfg_value(3, 0, 1));
    end
    wait_sent();
    for (int s = 0; s < NUM_STREAMS; s++)
      for (int i = 0; i < 12; i++) begin
        word = random_data_word(1, 1, 8);
        word.data[7:0] = (i == 2) ? 8'hB0 : (i % 4 == 3) ? 8'hB1 : 8'h00;
        pending[s].push_back(word);
      end
    wait_quiet(3000);
    expect_reached(model.packets_matched == 5 * NUM_STREAMS, "rings armed by their sequencers");

    test_arm_trigger();
  endtask

  // ARMING WORD
  // A trigger on the word that arms a ring through ARM_SEQ is ignored: the
  // arming word is written unmarked and the ring stays armed until the stop.
  // Each stream arms and triggers on its sequencer 0 on the same word, the
  // second of a two-word frame; ten data words, a CAP_STATUS read and a stop
  // follow, so each header is 13 entries with no trigger present.
  task automatic test_arm_trigger();
    localparam logic [63:0] VALUE = 64'h5EED_A11C_0FF1_CE00;
    stream_word_t word;
    int first;
    int seen;

    for (int s = 0; s < NUM_STREAMS; s++) begin
      set_comparator(s, 0, VALUE, '1, 0, 1, 1);
      set_level(s, 0, 0, 24'h000001, 0, 0, 1, 1, 0);
      tile_write(s, seq_address(0, 0), 32'd1);
      top_write(s, REG_CAP_CFG, cap_cfg_value(3, 0, 1));
    end
    wait_sent();
    cycles(8);

    for (int s = 0; s < NUM_STREAMS; s++) begin
      for (int i = 0; i < 7; i++) begin
        word = random_data_word(i % 2 == 0, i % 2 == 1 || i == 6, 8);
        if (word.data == VALUE)
          word.data = ~VALUE;
        pending[s].push_back(word);
      end
      word = random_data_word(1, 0, 8);
      if (word.data == VALUE)
        word.data = ~VALUE;
      pending[s].push_back(word);
      word = random_data_word(0, 1, 8);
      word.data = VALUE;
      pending[s].push_back(word);
    end
    wait_sent();
    cycles(4);
    for (int i = 0; i < 10; i++) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        word = random_data_word(i % 2 == 0, i % 2 == 1, 1 + $urandom_range(7));
        if (word.data == VALUE)
          word.data = ~VALUE;
        pending[s].push_back(word);
      end
      wait_sent();
      cycles(1 + i % 3);
    end
    cycles(20);

    first = header_tids.size();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      top_read(s, REG_CAP_STATUS);
      top_write(s, REG_CAP_CMD, CMD_STOP);
    end
    wait_sent();
    wait_quiet(3000);

    seen = 0;
    for (int i = first; i < header_tids.size(); i++) begin
      seen++;
      if (header_data[i] != 128'h0000d)
        fail($sformatf("ring %0d armed and triggered on one word: header %05h, expected 0000d (13 entries, no trigger)",
                       header_tids[i], header_data[i][19:0]));
    end
    if (seen != NUM_STREAMS)
      fail($sformatf("expected %0d ring packets after the stops, saw %0d", NUM_STREAMS, seen));
  endtask

  // RANDOM

  function automatic void random_tile_write(int s);
    int address;
    logic [31:0] data;
    address = tile_registers[$urandom_range(tile_registers.size() - 1)];
    data = $urandom;
    if (address >= 'h200 && (address % 64) >= 16 && (address % 4) == 2)
      data = 1 + $urandom_range(3);
    if (address >= 'h200 && (address % 64) >= 16 && (address % 4) == 0)
      data = data & 32'h00F3_3FFF;
    if (address >= 'h100 && address < 'h200 && (address % 16) == 2)
      data = data & 32'h0000_0303;
    if (address >= 'h100 && address < 'h200 && (address % 16) == 3)
      data = 32'h0;
    if (address >= 'h100 && address < 'h200 && (address % 16) == 4)
      data = data & 32'h8001_001F;
    tile_write(s, address, data, 1);
  endfunction

  function automatic void random_top_read(int s);
    logic [15:0] registers[6];
    registers = '{REG_CAP_CFG, REG_CAP_STATUS, REG_XT_SEL, REG_DROP_COUNT, REG_MISS_COUNT, REG_BIST_STATUS};
    top_read(s, registers[$urandom_range(5)], 1);
  endfunction

  function automatic void random_action(int s);
    int state;
    next_action[s] = model.cycle + 8 + $urandom_range(8);
    state = model.ring_state[s];
    case ($urandom_range(9))
      0, 1:
        if (host_may_read(s))
          tile_read(s, tile_registers[$urandom_range(tile_registers.size() - 1)], 1);
      2:
        if (host_may_read(s))
          random_top_read(s);
      3:
        if (host_may_read(s))
          refused_command(s, $urandom_range(7), 1);
      4, 5:
        random_tile_write(s);
      6:
        if (state == RING_IDLE || state == RING_ARMED || state == RING_TRIGGERED)
          top_write(s, REG_CAP_CMD, CMD_ARM, 1);
      7: begin
        top_write(s, REG_CAP_CMD, CMD_STOP, 1);
        last_stop[s] = model.cycle;
      end
      8:
        if (model.cycle > last_stop[s] + 12 && (state == RING_IDLE || state == RING_ARMED
            || (state == RING_TRIGGERED && model.ring_post_left[s] > 12)))
          top_write(s, REG_CAP_CMD, CMD_CLEAR, 1);
      default:
        top_write(s, ($urandom_range(1) == 0) ? REG_MISS_COUNT : REG_DROP_COUNT, $urandom, 1);
    endcase
  endfunction

  // One action per stream whenever its time has come
  task automatic run_hosts(int kind, int length);
    longint end_cycle;
    end_cycle = model.cycle + length;
    for (int s = 0; s < NUM_STREAMS; s++)
      next_action[s] = model.cycle;
    while (model.cycle < end_cycle) begin
      @(posedge clk);
      for (int s = 0; s < NUM_STREAMS; s++)
        if (model.cycle >= next_action[s])
          case (kind)
            HOST_WORKLOAD: workload_action(s);
            HOST_RANDOM: random_action(s);
            HOST_CHAINS: chain_action(s);
            default: reset_value_action(s);
          endcase
    end
  endtask

  function automatic void random_configuration(int s);
    logic [31:0] select;
    for (int k = 0; k < 12; k++)
      random_tile_write(s);
    for (int q = 0; q < 4; q++)
      tile_write(s, seq_address(q, 0), 32'($urandom_range(1)));
    select = '0;
    for (int i = 0; i < 4; i++)
      select[6*i +: 6] = xt_field($urandom_range(7), $urandom_range(2), $urandom_range(3) != 0);
    top_write(s, REG_XT_SEL, select);
    if (model.ring_state[s] == RING_IDLE)
      top_write(s, REG_CAP_CFG, cap_cfg_value(16 + $urandom_range(100), $urandom_range(3), 0));
  endfunction

  task automatic test_random();
    int event_kind;
    for (int s = 0; s < NUM_STREAMS; s++)
      for (int c = 0; c < 6; c++)
        set_comparator(s, c, {$urandom, $urandom}, 64'(32'h3 << (8 * $urandom_range(3))), $urandom_range(20),
                       $urandom_range(1), 1);

    for (int epoch = 0; epoch < 5; epoch++) begin
      for (int s = 0; s < NUM_STREAMS; s++)
        generator[s] = GEN_NONE;
      wait_sent();
      cycles(20);
      for (int s = 0; s < NUM_STREAMS; s++)
        random_configuration(s);
      wait_sent();

      ready_mode = READY_RANDOM;
      ready_percent = 40 + $urandom_range(60);
      for (int s = 0; s < NUM_STREAMS; s++)
        generator[s] = GEN_RANDOM;
      run_hosts(HOST_RANDOM, 500);
      for (int s = 0; s < NUM_STREAMS; s++)
        generator[s] = GEN_NONE;
      wait_sent();
      cycles(30);

      event_kind = $urandom_range(3);
      if (event_kind == 1) begin
        ready_low_settled();
        ro_cycles(10);
        core_reset(RESET_CYCLES, HOLD_AFTER_CORE_RESET + $urandom_range(RESET_CYCLES - HOLD_AFTER_CORE_RESET));
        ready_mode = READY_HIGH;
        wait_core_released();
        for (int s = 0; s < NUM_STREAMS; s++)
          for (int c = 0; c < 6; c++)
            set_comparator(s, c, {$urandom, $urandom}, 64'(32'h3 << (8 * $urandom_range(3))),
                           $urandom_range(20), $urandom_range(1), 1);
      end
      else if (event_kind == 2) begin
        ready_low_settled();
        cycles(2 * SETTLE_CYCLES);
        readout_reset(4 + $urandom_range(20));
        readout_access_after_release();
      end
    end
    ready_mode = READY_HIGH;
    wind_down();
  endtask

  // REGISTER READ-BACK

  logic [31:0] first_pass[NUM_STREAMS][int];

  function automatic void top_read_data(int s, logic [15:0] address, logic [31:0] data);
    put(s, word_maker::command(OP_READ, 1'b1, address, data), 0);
    records_issued[s]++;
    last_record_cycle[s] = model.cycle;
  endfunction

  // A command that the block answers with a refusal
  function automatic void top_write_refused(int s, logic [15:0] address, logic [31:0] data);
    top_write(s, address, data);
    records_issued[s]++;
    last_record_cycle[s] = model.cycle;
  endfunction

  function automatic void write_all_registers(int s, int pass);
    logic [31:0] data;
    foreach (tile_registers[i]) begin
      if (model.tiles[s].has_register(16'(tile_registers[i])) != 2)
        continue;
      if (pass == 0) begin
        data = $urandom;
        first_pass[s][tile_registers[i]] = data;
      end
      else
        data = ~first_pass[s][tile_registers[i]];
      tile_write(s, tile_registers[i], data);
    end
    top_write(s, REG_CAP_CFG, (pass == 0) ? cap_cfg_value(3 + s, s % 4, 0) : cap_cfg_value(250 - s, 3 - s % 4, 0));
    top_write(s, REG_XT_SEL, (pass == 0) ? 32'($urandom) : ~32'(model.xt_sel[s]));
    top_write(s, REG_MISS_COUNT, $urandom);
    top_write(s, REG_DROP_COUNT, $urandom);
  endfunction

  // Each read follows a data word, so a register that loads from the
  // command bus out of turn returns that word's bits instead.
  function automatic void read_register_at(int s, int index);
    logic [15:0] top_registers[8];
    top_registers = '{REG_CAP_CFG, REG_CAP_STATUS, REG_XT_SEL, REG_DROP_COUNT, REG_MISS_COUNT, REG_BIST_STATUS,
                      REG_CAP_CMD, REG_BIST_CMD};
    pending[s].push_back(random_data_word(1, 1, 1 + $urandom_range(7)));
    if (index < tile_registers.size())
      tile_read(s, tile_registers[index]);
    else
      top_read_data(s, top_registers[index - tile_registers.size()], $urandom);
  endfunction

  task automatic read_all_registers();
    int total;
    int next[NUM_STREAMS];
    bit busy;
    total = tile_registers.size() + 8;
    foreach (next[s])
      next[s] = 0;
    do begin
      @(posedge clk);
      busy = 0;
      for (int s = 0; s < NUM_STREAMS; s++)
        if (next[s] < total) begin
          busy = 1;
          if (host_may_read(s)) begin
            read_register_at(s, (next[s] + 19 * s) % total);
            next[s]++;
          end
        end
    end while (busy);
    wait_quiet(3000);
  endtask

  task automatic test_registers();
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < NUM_STREAMS; s++)
        write_all_registers(s, pass);
      wait_sent();
      read_all_registers();
    end
  endtask

  // SEQUENCER CHAINS

  // One random bit in about a third of the bytes, so windows hit often
  function automatic logic [63:0] sparse_mask();
    logic [63:0] mask;
    mask = '0;
    for (int i = 0; i < 8; i++)
      if ($urandom_range(2) == 0)
        mask[8 * i + $urandom_range(7)] = 1'b1;
    if (mask == '0)
      mask[8 * $urandom_range(7) + $urandom_range(7)] = 1'b1;
    return mask;
  endfunction

  function automatic logic [23:0] chain_condition(output bit and_mode);
    logic [23:0] condition;
    condition = '0;
    and_mode = 0;
    case ($urandom_range(19))
      0, 1, 2, 3, 4, 5, 6: condition[$urandom_range(NUM_CMP - 1)] = 1'b1;
      7, 8, 9, 10, 11, 12: condition[16] = 1'b1;
      13: condition[16 + $urandom_range(3)] = 1'b1;
      14, 15: condition[20 + $urandom_range(3)] = 1'b1;
      default: begin
        condition[$urandom_range(NUM_CMP - 1)] = 1'b1;
        condition[$urandom_range(NUM_CMP - 1)] = 1'b1;
        and_mode = $urandom_range(1);
      end
    endcase
    return condition;
  endfunction

  // Four cycles through every level from level 0. Over the four, each
  // level's next level has each of its bits both clear and set.
  function automatic void set_chain(int s, int q, int cycle);
    int next[4][4];
    logic [23:0] condition;
    bit and_mode;
    int target;
    next = '{'{1, 2, 3, 0}, '{3, 0, 1, 2}, '{2, 3, 1, 0}, '{3, 2, 0, 1}};
    for (int level = 0; level < 4; level++) begin
      condition = chain_condition(and_mode);
      target = ($urandom_range(9) == 0) ? 0 : 1 + $urandom_range(2);
      set_level(s, q, level, condition, and_mode, next[cycle][level], $urandom_range(1), $urandom_range(1), target);
    end
  endfunction

  // A sequencer that never leaves level 0, so SEQ_COUNT counts its term.
  function automatic void set_counter(int s, int q, logic [23:0] condition);
    set_level(s, q, 0, condition, 0, 0, 0, 0, 100000);
  endfunction

  function automatic void configure_chains(int s, int epoch, bit source_zero);
    logic [31:0] select;
    int role;
    for (int c = 0; c < NUM_CMP; c++)
      set_comparator(s, c, {$urandom, $urandom}, sparse_mask(), $urandom_range(23), $urandom_range(1),
                     $urandom_range(9) != 0);
    for (int q = 0; q < 4; q++) begin
      role = (q + epoch) % 4;
      if (role < 2)
        set_chain(s, q, 2 * (epoch / 4) + role);
      else if (role == 3 && source_zero)
        set_counter(s, q, 24'hF00000);
      else
        set_counter(s, q, 24'(1) << ((2 * epoch + role - 2) % NUM_CMP));
      tile_write(s, seq_address(q, 0), 32'd1);
    end
    select = '0;
    for (int i = 0; i < 4; i++)
      select[6*i +: 6] = source_zero ? xt_field(0, 0, 1) : xt_field($urandom_range(7), $urandom_range(3), 1);
    top_write(s, REG_XT_SEL, select);
    top_write(s, REG_CAP_CFG, cap_cfg_value(2 + $urandom_range(8), (4 - epoch % 4 + $urandom_range(1)) % 4, 0));
  endfunction

  // Every comparator looks for a zero in one byte. Bench frames are zero
  // beyond their last valid byte, so a byte judged valid out of turn hits
  // where the specification says it must not.
  // With previous_lane set, every word is judged and the byte is lane 7 of
  // the data word before. On a frame's first word that byte belongs to the
  // frame before, so it is invalid, and it is zero unless that frame filled
  // its last word. Each window byte then meets an invalid zero in most frames.
  function automatic void configure_windows(int s, int epoch, bit previous_lane);
    int byte_index;
    for (int c = 0; c < NUM_CMP; c++) begin
      byte_index = (c + epoch) % 8;
      if (previous_lane)
        set_comparator(s, c, '0, 64'hFF << (8 * byte_index), 8 * $urandom_range(2) + 7 - byte_index, 1, 1);
      else
        set_comparator(s, c, '0, 64'hFF << (8 * byte_index), $urandom_range(23), $urandom_range(1), 1);
    end
    for (int q = 0; q < 4; q++) begin
      set_counter(s, q, 24'h1111 << q);
      tile_write(s, seq_address(q, 0), 32'd1);
    end
  endfunction

  // The model shows the ring armed only once the arm has left the tile. A
  // second arm sent before then is refused, and its record is one that
  // outstanding() never counted, so the host would overrun the response FIFO.
  function automatic void chain_action(int s);
    int pick;
    next_action[s] = model.cycle + 4 + $urandom_range(8);
    if (model.ring_state[s] == RING_IDLE) begin
      if (model.cycle >= last_arm[s] + HOST_SPACING) begin
        top_write(s, REG_CAP_CMD, CMD_ARM, 1);
        last_arm[s] = model.cycle;
      end
    end
    else if (host_may_read(s)) begin
      pick = read_pick[s] % 8;
      tile_read(s, seq_address(pick / 2, 1 + pick % 2), 1);
      read_pick[s]++;
    end
  endfunction

  // The host keeps to its limit here, so no record may find eight outstanding.
  function automatic void check_host_limit();
    if (model.crowded_records != 0)
      fail($sformatf("bench: %0d records found eight or more outstanding on their stream",
                     model.crowded_records));
  endfunction

  task automatic read_counts();
    for (int q = 0; q < 4; q++) begin
      for (int s = 0; s < NUM_STREAMS; s++)
        tile_read(s, seq_address(q, 2));
      cycles(HOST_SPACING);
    end
  endtask

  task automatic test_sequencers();
    for (int epoch = 0; epoch < 8; epoch++) begin
      for (int s = 0; s < NUM_STREAMS; s++)
        configure_chains(s, epoch, epoch % 4 == 3);
      wait_sent();
      for (int s = 0; s < NUM_STREAMS; s++)
        generator[s] = GEN_SHORT;
      run_hosts(HOST_CHAINS, 450);
      wind_down();
      check_host_limit();
    end

    for (int s = 0; s < NUM_STREAMS; s++)
      top_write(s, REG_CAP_CFG, cap_cfg_value(0, 0, 0));
    for (int epoch = 0; epoch < 16; epoch++) begin
      for (int s = 0; s < NUM_STREAMS; s++)
        configure_windows(s, epoch % 8, epoch >= 8);
      wait_sent();
      for (int s = 0; s < NUM_STREAMS; s++)
        generator[s] = GEN_SHORT;
      cycles((epoch >= 8) ? 100 : 200);
      for (int s = 0; s < NUM_STREAMS; s++)
        generator[s] = GEN_NONE;
      wait_sent();
      read_counts();
      wait_quiet(2000);
      check_host_limit();
    end
  endtask

  // DRAIN ORDER

  // The drain serves the first stopped ring after the one it served last.
  task automatic check_round_robin(int first, logic [7:0] stopped);
    int start;
    int expected[$];
    if (first == 0)
      start = header_tids[0];
    else
      start = (header_tids[first - 1] + 1) % NUM_STREAMS;
    for (int k = 0; k < NUM_STREAMS; k++)
      if (stopped[(start + k) % NUM_STREAMS])
        expected.push_back((start + k) % NUM_STREAMS);
    if (header_tids.size() - first != expected.size())
      fail($sformatf("rings %02h stopped together: %0d packets, expected %0d", stopped, header_tids.size() - first,
                     expected.size()));
    foreach (expected[i])
      if (header_tids[first + i] != expected[i])
        fail($sformatf("rings %02h stopped together: packet %0d from ring %0d, expected ring %0d", stopped, i,
                       header_tids[first + i], expected[i]));
  endtask

  task automatic wait_own_drain(logic [7:0] stopped, output int s);
    int waited;
    waited = 0;
    while (!(model.packet_open && model.open_is_ring && stopped[model.open_tid] && model.open_index >= 2)) begin
      @(posedge clk);
      waited++;
      if (waited > 3000)
        fail("bench: no drain started");
    end
    s = model.open_tid;
  endtask

  task automatic drain_batch(logic [7:0] stopped, bit slow);
    int first;
    int words;
    int s;
    for (int r = 0; r < NUM_STREAMS; r++)
      if (stopped[r]) begin
        top_write(r, REG_CAP_CMD, CMD_ARM);
        words = (!slow && $urandom_range(1) == 0) ? 1 + $urandom_range(12) : 33 + $urandom_range(slow ? 30 : 120);
        for (int i = 0; i < words; i++)
          pending[r].push_back(random_data_word(i % 4 == 0, i % 4 == 3, 1 + $urandom_range(7)));
      end
    wait_sent();
    ready_mode = slow ? READY_RANDOM : READY_HIGH;
    ready_percent = 25;
    first = header_tids.size();
    for (int r = 0; r < NUM_STREAMS; r++)
      if (stopped[r])
        top_write(r, REG_CAP_CMD, CMD_STOP);

    // Reads of CAP_CMD carry data bits, and stop with clear is refused.
    if (slow) begin
      wait_own_drain(stopped, s);
      top_read_data(s, REG_CAP_CMD, 32'h7 | 32'($urandom));
      top_write_refused(s, REG_CAP_CMD, CMD_STOP | CMD_CLEAR);
    end
    wait_quiet(6000);
    check_round_robin(first, stopped);
  endtask

  // Several actions in one CAP_CMD write
  task automatic combined_commands();
    logic [7:0] stopped;
    int first;
    int r;
    r = $urandom_range(7);
    top_write(r, REG_CAP_CMD, CMD_ARM | CMD_CLEAR);
    top_write(r, REG_CAP_CMD, CMD_ARM | CMD_STOP | CMD_CLEAR);
    top_write(r, REG_CAP_CMD, CMD_ARM);
    for (int i = 0; i < 5; i++)
      pending[r].push_back(random_data_word(1, 1, 8));
    top_write_refused(r, REG_CAP_CMD, CMD_ARM | CMD_STOP);
    for (int i = 0; i < 5; i++)
      pending[r].push_back(random_data_word(1, 1, 8));
    top_write(r, REG_CAP_CMD, CMD_STOP | CMD_CLEAR);
    top_read(r, REG_CAP_STATUS);
    wait_quiet(2000);

    // Armed and stopped by one write: a header with no entries
    first = header_tids.size();
    stopped = '0;
    stopped[r] = 1'b1;
    top_write(r, REG_CAP_CMD, CMD_ARM | CMD_STOP);
    wait_quiet(2000);
    check_round_robin(first, stopped);
  endtask

  task automatic test_drain();
    logic [7:0] stopped;
    for (int s = 0; s < NUM_STREAMS; s++)
      top_write(s, REG_CAP_CFG, cap_cfg_value(255, 0, 0));
    wait_sent();
    for (int batch = 0; batch < 16; batch++) begin
      case ($urandom_range(4))
        0, 1: stopped = 8'(1) << $urandom_range(7);
        2, 3: stopped = 8'($urandom) & 8'($urandom);
        default: stopped = 8'($urandom) | 8'($urandom);
      endcase
      if (stopped == '0)
        stopped = 8'(1) << $urandom_range(7);
      drain_batch(stopped, batch % 5 == 4);
      if (batch % 4 == 1)
        combined_commands();
    end
    ready_mode = READY_HIGH;
  endtask

  // RUN

  function automatic void expect_reached(bit reached, string what);
    if (!reached)
      fail({"case not reached: ", what});
  endfunction

  initial begin
    longint watchdog_cycles;
    model = new();
    list_tile_registers();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int s = 0; s < NUM_STREAMS; s++) begin
      generator[s] = GEN_NONE;
      records_issued[s] = 0;
      responses_seen[s] = 0;
      last_record_cycle[s] = -100;
      last_stop[s] = -100;
      last_arm[s] = -100;
      read_pick[s] = s;
    end
    step_next = 0;
    release_edges = 0;
    core_edges = 0;
    last_busy_cycle = 0;
    port_live = 0;
    counting_words = 0;
    words_taken = 0;
    window_cycles = 0;
    reads_during_own_drain = 0;
    previous_stalled = 0;
    ro_low_edges = 0;
    ro_high_edges = 0;
    ro_deep_reset = 0;

    start_up();
    case (test_name)
      "workload": test_workload();
      "virus": test_virus();
      "overflow": test_overflow();
      "core_reset": test_core_reset();
      "readout_reset": test_readout_reset();
      "bist": test_bist();
      "xtrig": test_xtrig();
      "random": test_random();
      "registers": test_registers();
      "sequencers": test_sequencers();
      "drain": test_drain();
      default: fail({"unknown test ", test_name});
    endcase

    wait_quiet(4000);
    ro_cycles(100);
    model.settle_leftovers();
    check_model();
    $display("FIGURE cycles %0d", core_edges);
    $display("checked %0d responses and %0d ring packets", model.responses_matched, model.packets_matched);
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #40000;
    fail("watchdog");
  end
endmodule
