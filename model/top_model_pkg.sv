package top_model_pkg;

  import tile_model_pkg::stream_word_t;
  import tile_model_pkg::tile_egress_t;
  import tile_model_pkg::tile_model;

  localparam int NUM_STREAMS = 8;
  localparam int RING_DEPTH = 256;
  localparam int RESPONSE_DEPTH = 8;

  // A March C- on 256 words is at least ten passes of single-port accesses.
  localparam int MARCH_MIN_CYCLES = 2500;
  localparam int MARCH_MAX_CYCLES = 12000;

  // Core cycles that a readout event may take to reach the core side, and back.
  localparam int SETTLE_CYCLES = 16;

  // RING STATES
  localparam int RING_IDLE = 0;
  localparam int RING_ARMED = 1;
  localparam int RING_TRIGGERED = 2;
  localparam int RING_STOPPED = 3;      // stopped, or taken by the drain but not yet on the port
  localparam int RING_DRAINING = 4;     // header seen on the port
  localparam int RING_RELEASING = 5;    // last beat accepted, idle once the core side hears of it

  // RECORD KINDS
  localparam logic [1:0] KIND_ENTRY = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ABORTED = 2'd3;

  // TOP REGISTERS
  localparam logic [15:0] REG_CAP_CFG = 16'h0000;
  localparam logic [15:0] REG_CAP_CMD = 16'h0001;
  localparam logic [15:0] REG_CAP_STATUS = 16'h0002;
  localparam logic [15:0] REG_XT_SEL = 16'h0003;
  localparam logic [15:0] REG_DROP_COUNT = 16'h0004;
  localparam logic [15:0] REG_MISS_COUNT = 16'h0005;
  localparam logic [15:0] REG_BIST_CMD = 16'h0010;
  localparam logic [15:0] REG_BIST_STATUS = 16'h0011;

  localparam int CMD_ARM = 1;
  localparam int CMD_STOP = 2;
  localparam int CMD_CLEAR = 4;

  localparam logic [31:0] BIST_RUNNING = 32'h0000_0001;
  localparam logic [31:0] BIST_DONE = 32'h0000_0002;

  // Lazy responses, valued when they reach the port
  localparam int LAZY_NONE = 0;
  localparam int LAZY_DROP_COUNT = 1;
  localparam int LAZY_BIST_STATUS = 2;

  typedef logic [63:0] word_queue_t[$];

  typedef struct packed {
    logic [127:0] data;
    logic [2:0] tid;
    logic [1:0] user;
    logic last;
  } beat_t;

  function automatic string beat_text(beat_t beat);
    return $sformatf("tid %0d user %0d last %0d data %032h", beat.tid, beat.user, beat.last, beat.data);
  endfunction

  // Stimulus words for benches. Kept in a class so that simulators call them
  // rather than copy them into every caller.
  class word_maker;

    static function logic [7:0] check(logic [55:0] fields);
      logic [7:0] crc;
      logic feedback;
      crc = 8'h00;
      for (int i = 55; i >= 0; i--) begin
        feedback = crc[7] ^ fields[i];
        crc = {crc[6:0], 1'b0};
        if (feedback)
          crc = crc ^ 8'h07;
      end
      return crc;
    endfunction

    static function stream_word_t command(logic [2:0] operation, logic target, logic [15:0] address,
                                          logic [31:0] data);
      stream_word_t word;
      logic [55:0] fields;
      fields = {1'b0, operation, target, 3'd0, address, data};
      word = '0;
      word.data = {fields, check(fields)};
      word.valid = 8'hFF;
      word.cfg = 1'b1;
      return word;
    endfunction

    // A command that must be refused, of one of eight kinds
    static function stream_word_t refused(int kind, logic target, logic [31:0] data, int pick);
      stream_word_t word;
      logic [55:0] fields;
      word = command(tile_model_pkg::OP_READ, target, target ? REG_CAP_CFG : 16'h0001, data);
      case (kind)
        0: word.data[7:0] = word.data[7:0] ^ 8'(1 << (pick % 8));
        1: word.valid = 8'h7F;
        2: word.abort = 1'b1;
        3: word.fcs_err = 1'b1;
        4: begin
          fields = {1'b0, 3'((pick % 2 == 0) ? 0 : 3 + pick % 5), target, 3'd0, word.data[55:8]};
          word.data = {fields, check(fields)};
        end
        5: begin
          fields = {1'b1, word.data[62:8]};
          word.data = {fields, check(fields)};
        end
        6: word = command(tile_model_pkg::OP_READ, target, target ? 16'(6 + pick % 10) : 16'h0003, '0);
        default: word = command(tile_model_pkg::OP_WRITE, target, target ? REG_CAP_STATUS : 16'h0241, 32'h5);
      endcase
      return word;
    endfunction

  endclass

  function automatic logic [63:0] response_word(logic [63:0] request, logic [2:0] status, logic [31:0] data);
    logic [55:0] fields;
    fields = {1'b1, request[62:60], request[59], status, request[55:40], data};
    return {fields, word_maker::check(fields)};
  endfunction

  class expected_response;
    word_queue_t words;             // any of these is right
    logic [63:0] request;
    int lazy;
    longint cycle;
    bit maybe_dropped;
    bit maybe_lost;
    bit clear_marker;               // DROP_COUNT cleared here, never on the port
  endclass

  class ring_packet;
    beat_t beats[$];
    int epoch;
  endclass

  class top_model;

    tile_model tiles[NUM_STREAMS];
    tile_egress_t egress[NUM_STREAMS];

    // TOP REGISTERS
    logic [10:0] cap_cfg[NUM_STREAMS];
    logic [23:0] xt_sel[NUM_STREAMS];
    logic [31:0] miss_count[NUM_STREAMS];

    // RINGS
    int ring_state[NUM_STREAMS];
    logic [127:0] ring_entry[NUM_STREAMS][RING_DEPTH];
    int ring_written[NUM_STREAMS];
    int ring_trigger_index[NUM_STREAMS];
    int ring_post_left[NUM_STREAMS];
    longint ring_release_cycle[NUM_STREAMS];

    // CROSS-TRIGGER REGISTERS
    logic [3:0] xt_registered[NUM_STREAMS];
    logic [3:0] xt_routed[NUM_STREAMS];

    // BIST
    bit bist_running;
    bit bist_done;
    longint bist_start_cycle;
    longint bist_done_by;           // a read at or after this cycle saw done
    longint bist_running_at;        // a read at this cycle saw running

    // RESPONSES AND PACKETS
    expected_response responses[NUM_STREAMS][$];
    ring_packet packets[NUM_STREAMS][$];
    int drops[NUM_STREAMS];

    // PORT
    bit packet_open;
    int open_tid;
    bit open_is_ring;
    ring_packet open_packet;
    int open_index;
    bit held_due;
    beat_t held_beat;
    bit terminate_due;
    longint last_accept_cycle;

    // RESETS
    longint cycle;                  // index of the stream word taken last, from 0 after a core reset
    int epoch;
    bit readout_in_reset;
    longint readout_reset_cycle;
    longint readout_release_cycle;

    // RESULTS
    string errors[$];
    string ambiguities[$];
    int responses_matched;
    int packets_matched;
    int drops_seen;
    int lost_seen;
    int crowded_records;            // records that met eight or more outstanding
    int terminations_seen;
    int overwritten_packets;

    function new();
      for (int s = 0; s < NUM_STREAMS; s++)
        tiles[s] = new();
      epoch = 0;
      readout_in_reset = 0;
      readout_reset_cycle = 0;
      readout_release_cycle = -1000;
      packet_open = 0;
      held_due = 0;
      terminate_due = 0;
      responses_matched = 0;
      packets_matched = 0;
      drops_seen = 0;
      lost_seen = 0;
      crowded_records = 0;
      terminations_seen = 0;
      overwritten_packets = 0;
      clear_core();
    endfunction

    // CORE RESET

    protected function void clear_core();
      for (int s = 0; s < NUM_STREAMS; s++) begin
        tiles[s].reset();
        egress[s] = '0;
        cap_cfg[s] = '0;
        xt_sel[s] = '0;
        miss_count[s] = '0;
        ring_state[s] = RING_IDLE;
        ring_written[s] = 0;
        ring_trigger_index[s] = -1;
        ring_post_left[s] = 0;
        xt_registered[s] = '0;
        xt_routed[s] = '0;
        responses[s].delete();
        packets[s].delete();
        drops[s] = 0;
      end
      bist_running = 0;
      bist_done = 0;
      cycle = -1;
      last_accept_cycle = -1000;
      readout_release_cycle = -1000;
      readout_reset_cycle = -1;
    endfunction

    // Called when rst_n falls. offered and beat are the port as it stands;
    // ro_tready has been low long enough that the beat cannot change before
    // the readout side hears of the reset.
    function void core_reset_assert(bit offered, beat_t beat);
      if (offered) begin
        accept(beat);
        held_due = 1;
        held_beat = beat;
      end
      if (packet_open)
        terminate_due = 1;
      epoch++;
      clear_core();
    endfunction

    // Every core cycle in which the core is held in reset.
    function void core_reset_cycle();
      for (int s = 0; s < NUM_STREAMS; s++)
        tiles[s].reset();
    endfunction

    // READOUT RESET

    function void readout_reset_assert();
      if (packet_open && open_is_ring) begin
        packets[open_tid].push_front(open_packet);
        if (ring_state[open_tid] == RING_DRAINING && open_packet.epoch == epoch)
          ring_state[open_tid] = RING_STOPPED;
      end
      if (packet_open && !open_is_ring)
        errors.push_back("readout reset with a response packet open");
      packet_open = 0;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        foreach (responses[s][i])
          responses[s][i].maybe_lost = 1;
        if (ring_state[s] == RING_DRAINING)
          ring_state[s] = RING_STOPPED;
        if (ring_state[s] == RING_RELEASING)
          ambiguities.push_back($sformatf("readout reset while ring %0d returns to idle", s));
      end
      readout_in_reset = 1;
      readout_reset_cycle = cycle;
    endfunction

    function void readout_reset_release();
      readout_in_reset = 0;
      readout_release_cycle = cycle;
    endfunction

    // The drain is held for certain, so stopped rings stay stopped.
    function bit drain_held();
      return readout_in_reset && cycle >= readout_reset_cycle + SETTLE_CYCLES;
    endfunction

    function bit drain_hold_unsure();
      if (readout_in_reset)
        return cycle < readout_reset_cycle + SETTLE_CYCLES;
      return cycle < readout_release_cycle + SETTLE_CYCLES;
    endfunction

    // CORE CYCLE

    // One core cycle out of reset, with the words taken from st_* at this edge.
    function void step(stream_word_t words[NUM_STREAMS]);
      int bist_judged[NUM_STREAMS];
      bit bist_started;
      logic [3:0] xt_out[NUM_STREAMS];
      logic [3:0] routed_next[NUM_STREAMS];

      cycle++;

      for (int s = 0; s < NUM_STREAMS; s++)
        if (ring_state[s] == RING_RELEASING && cycle >= ring_release_cycle[s] + SETTLE_CYCLES)
          release_ring(s);

      if (bist_running && (cycle - bist_start_cycle > MARCH_MAX_CYCLES || cycle >= bist_done_by)) begin
        bist_running = 0;
        bist_done = 1;
      end

      for (int s = 0; s < NUM_STREAMS; s++) begin
        egress[s] = tiles[s].step(words[s], xt_routed[s]);
        xt_out[s] = egress[s].trig;
      end

      // Routed with the selects as they stood before this slot's commands,
      // so a new XT_SEL applies from the command's own slot on.
      for (int s = 0; s < NUM_STREAMS; s++)
        routed_next[s] = route(s);

      // A BIST start is judged ahead of every other command of the cycle.
      bist_started = 0;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        bist_judged[s] = -1;
        if (is_top_command(egress[s].word) && command_status(egress[s].word) == 0
            && egress[s].word.data[62:60] == tile_model_pkg::OP_WRITE
            && egress[s].word.data[55:40] == REG_BIST_CMD && egress[s].word.data[8]) begin
          if (bist_started)
            ambiguities.push_back("two BIST starts in one cycle");
          bist_judged[s] = judge_bist_start();
          if (bist_judged[s] == 0)
            bist_started = 1;
        end
      end
      if (bist_started) begin
        bist_running = 1;
        bist_done = 0;
        bist_start_cycle = cycle;
        bist_done_by = cycle + MARCH_MAX_CYCLES + 1;
        bist_running_at = cycle;
      end

      for (int s = 0; s < NUM_STREAMS; s++) begin
        capture(s, egress[s]);
        if (is_top_command(egress[s].word))
          top_command(s, egress[s].word, bist_judged[s], bist_started);
        else if (is_tile_response(egress[s].word))
          tile_response(s, egress[s].word.data);
      end

      xt_routed = routed_next;
      xt_registered = xt_out;
    endfunction

    protected function logic [3:0] route(int s);
      logic [3:0] routed;
      logic [5:0] field;
      routed = '0;
      for (int i = 0; i < 4; i++) begin
        field = xt_sel[s][6*i +: 6];
        if (field[5])
          routed[i] = xt_registered[field[4:2]][field[1:0]];
      end
      return routed;
    endfunction

    // TIMESTAMP OF AN EGRESS WORD
    // The tile model gives word k back at call k + 6, and word k was on st_*
    // while the counter held k.
    protected function logic [47:0] egress_timestamp();
      return 48'(cycle - tile_model_pkg::LATENCY);
    endfunction

    // CAPTURE

    protected function void capture(int s, tile_egress_t out);
      int select;
      bit trigger;
      bit arm_pulse;
      bit data_word;
      logic [127:0] entry;
      bit mark;
      bit armed_before;

      select = int'(cap_cfg[s][9:8]);
      trigger = out.trig[select] && !bist_running;
      arm_pulse = out.arm[select] && !bist_running;
      if (out.arm[select] && cap_cfg[s][10] && ring_state[s] == RING_IDLE && march() == 2)
        ambiguities.push_back($sformatf("arm pulse on ring %0d while the march may have ended", s));
      data_word = !out.word.cfg && out.word.valid != 8'h00;

      // Only a ring armed before this word takes its trigger
      armed_before = ring_state[s] == RING_ARMED;
      if (arm_pulse && cap_cfg[s][10]) begin
        if (ring_state[s] == RING_IDLE)
          arm_ring(s);
        else if (ring_state[s] == RING_RELEASING)
          ambiguities.push_back($sformatf("arm pulse on ring %0d while it returns to idle", s));
      end

      if (ring_state[s] != RING_ARMED && ring_state[s] != RING_TRIGGERED) begin
        if (data_word)
          miss_count[s]++;
        return;
      end
      if (out.word.valid == 8'h00 && !trigger)
        return;

      mark = armed_before && trigger;
      entry = {egress_timestamp(), 2'b00, mark, out.word.cfg, out.word.fcs_err, out.word.abort, out.word.eof,
               out.word.sof, out.word.valid, out.word.data};
      ring_entry[s][ring_written[s] % RING_DEPTH] = entry;
      ring_written[s]++;

      if (mark) begin
        ring_state[s] = RING_TRIGGERED;
        ring_trigger_index[s] = ring_written[s] - 1;
        ring_post_left[s] = int'(cap_cfg[s][7:0]);
        if (ring_post_left[s] == 0)
          stop_ring(s);
      end
      else if (ring_state[s] == RING_TRIGGERED) begin
        ring_post_left[s]--;
        if (ring_post_left[s] == 0)
          stop_ring(s);
      end
    endfunction

    protected function void arm_ring(int s);
      ring_state[s] = RING_ARMED;
      ring_written[s] = 0;
      ring_trigger_index[s] = -1;
      ring_post_left[s] = 0;
    endfunction

    protected function void release_ring(int s);
      ring_state[s] = RING_IDLE;
      ring_written[s] = 0;
      ring_trigger_index[s] = -1;
    endfunction

    protected function void stop_ring(int s);
      ring_packet packet;
      beat_t beat;
      int count;
      int first;
      bit present;
      logic [127:0] header;

      count = (ring_written[s] > RING_DEPTH) ? RING_DEPTH : ring_written[s];
      first = ring_written[s] - count;
      present = ring_trigger_index[s] >= 0;
      header = '0;
      header[8:0] = 9'(count);
      header[17:9] = present ? 9'(ring_trigger_index[s] - first) : 9'd0;
      header[18] = present;
      header[19] = ring_written[s] > RING_DEPTH;

      packet = new();
      packet.epoch = epoch;
      beat.tid = 3'(s);
      beat.user = KIND_HEADER;
      beat.data = header;
      beat.last = count == 0;
      packet.beats.push_back(beat);
      for (int i = 0; i < count; i++) begin
        beat.user = KIND_ENTRY;
        beat.data = ring_entry[s][(first + i) % RING_DEPTH];
        beat.last = i == count - 1;
        packet.beats.push_back(beat);
      end
      packets[s].push_back(packet);
      ring_state[s] = RING_STOPPED;
    endfunction

    // CONFIGURATION

    protected function bit is_top_command(stream_word_t word);
      return word.cfg && word.valid != 8'h00 && word.data[59];
    endfunction

    protected function bit is_tile_response(stream_word_t word);
      return word.cfg && word.valid != 8'h00 && !word.data[59];
    endfunction

    protected function void tile_response(int s, logic [63:0] word);
      word_queue_t words;
      if (word[62:60] == tile_model_pkg::OP_READ || word[58:56] != 3'd0) begin
        words.push_back(word);
        push_response(s, words, word, LAZY_NONE);
      end
    endfunction

    // Status without the state of the block (0 to 3)
    protected function int command_status(stream_word_t word);
      logic [63:0] request;
      logic [2:0] operation;
      request = word.data;
      operation = request[62:60];
      if (word_maker::check(request[63:8]) != request[7:0] || word.valid != 8'hFF || word.abort
          || word.fcs_err)
        return 1;
      if (request[63] || (operation != tile_model_pkg::OP_WRITE && operation != tile_model_pkg::OP_READ))
        return 2;
      case (request[55:40])
        REG_CAP_CFG, REG_XT_SEL, REG_DROP_COUNT, REG_MISS_COUNT:
          return 0;
        REG_CAP_STATUS, REG_BIST_STATUS:
          return (operation == tile_model_pkg::OP_WRITE) ? 3 : 0;
        REG_CAP_CMD, REG_BIST_CMD:
          return 0;
        default:
          return 3;
      endcase
    endfunction

    // 0 accepted, 4 refused, -2 not decidable from the ports
    protected function int judge_bist_start();
      bit busy;
      bit unsure;
      busy = 0;
      unsure = 0;
      if (bist_running)
        ambiguities.push_back("BIST start during a march");
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (ring_state[s] == RING_RELEASING)
          unsure = 1;
        else if (ring_state[s] != RING_IDLE)
          busy = 1;
        if (responses[s].size() != 0 || packets[s].size() != 0)
          busy = 1;
      end
      if (packet_open)
        busy = 1;
      if (busy)
        return 4;
      if (unsure || cycle < last_accept_cycle + SETTLE_CYCLES || readout_in_reset || drain_hold_unsure()) begin
        ambiguities.push_back("BIST start while the readout may still be busy");
        return -2;
      end
      return 0;
    endfunction

    // 0 no march, 1 march running, 2 the march may have ended
    function int march();
      if (!bist_running)
        return 0;
      if (cycle < bist_start_cycle + MARCH_MIN_CYCLES)
        return 1;
      return 2;
    endfunction

    protected function logic [31:0] cap_status_value(int s, int state);
      int count;
      logic [31:0] value;
      count = (ring_written[s] > RING_DEPTH) ? RING_DEPTH : ring_written[s];
      value = '0;
      value[2:0] = 3'(state);
      if (state != RING_IDLE) begin
        value[11:3] = 9'(count);
        value[12] = ring_written[s] > RING_DEPTH;
      end
      return value;
    endfunction

    protected function word_queue_t cap_status_words(int s, logic [63:0] request);
      word_queue_t words;
      case (ring_state[s])
        RING_STOPPED: begin
          words.push_back(response_word(request, 3'd0, cap_status_value(s, RING_STOPPED)));
          if (!drain_held())
            words.push_back(response_word(request, 3'd0, cap_status_value(s, RING_DRAINING)));
        end
        RING_RELEASING: begin
          words.push_back(response_word(request, 3'd0, cap_status_value(s, RING_DRAINING)));
          words.push_back(response_word(request, 3'd0, '0));
        end
        default:
          words.push_back(response_word(request, 3'd0, cap_status_value(s, ring_state[s])));
      endcase
      return words;
    endfunction

    protected function void top_command(int s, stream_word_t word, int bist_judged, bit bist_started);
      logic [63:0] request;
      logic [2:0] operation;
      logic [15:0] address;
      logic [31:0] data;
      word_queue_t words;
      int status;
      int lazy;

      request = word.data;
      operation = request[62:60];
      address = request[55:40];
      data = request[39:8];
      status = command_status(word);
      lazy = LAZY_NONE;

      if (status == 0 && operation == tile_model_pkg::OP_WRITE) begin
        case (address)
          REG_CAP_CFG: begin
            if (ring_state[s] == RING_TRIGGERED && data[7:0] != cap_cfg[s][7:0])
              ambiguities.push_back($sformatf("POST_COUNT of ring %0d changed after its trigger", s));
            cap_cfg[s] = data[10:0];
          end
          REG_CAP_CMD:
            status = ring_command(s, data[2:0], bist_started);
          REG_XT_SEL:
            xt_sel[s] = data[23:0];
          REG_DROP_COUNT: begin
            expected_response marker;
            marker = new();
            marker.clear_marker = 1;
            responses[s].push_back(marker);
          end
          REG_MISS_COUNT:
            miss_count[s] = '0;
          REG_BIST_CMD:
            if (data[0])
              status = bist_judged;
          default: ;
        endcase
        if (status == -2)
          return;
        if (status != 0)
          words.push_back(response_word(request, 3'(status), data));
      end
      else if (status == 0) begin
        case (address)
          REG_CAP_CFG:
            words.push_back(response_word(request, 3'd0, {21'd0, cap_cfg[s]}));
          REG_CAP_STATUS:
            words = cap_status_words(s, request);
          REG_XT_SEL:
            words.push_back(response_word(request, 3'd0, {8'd0, xt_sel[s]}));
          REG_DROP_COUNT:
            lazy = LAZY_DROP_COUNT;
          REG_MISS_COUNT:
            words.push_back(response_word(request, 3'd0, miss_count[s]));
          REG_BIST_STATUS: begin
            words = bist_status_words(request);
            if (words.size() == 0)
              lazy = LAZY_BIST_STATUS;
          end
          default:
            words.push_back(response_word(request, 3'd0, '0));
        endcase
      end
      else
        words.push_back(response_word(request, 3'(status), data));

      if (words.size() != 0 || lazy != LAZY_NONE)
        push_response(s, words, request, lazy);
    endfunction

    // Arm, stop and clear in that order; a refusal of any one refuses all.
    protected function int ring_command(int s, logic [2:0] bits, bit bist_started);
      int state;
      state = ring_state[s];

      if (bits[0]) begin
        if (state == RING_RELEASING) begin
          ambiguities.push_back($sformatf("arm of ring %0d while it returns to idle", s));
          return -2;
        end
        if (state != RING_IDLE || bist_started || march() == 1)
          return 4;
        if (march() == 2) begin
          ambiguities.push_back($sformatf("arm of ring %0d while the march may have ended", s));
          return -2;
        end
      end
      if (bits[2] && !bits[0]) begin
        if (state == RING_DRAINING)
          return 4;
        if (state == RING_RELEASING || (state == RING_STOPPED && !drain_held())) begin
          ambiguities.push_back($sformatf("clear of ring %0d while the drain may take it", s));
          return -2;
        end
      end

      if (bits[0])
        arm_ring(s);
      if (bits[1] && (ring_state[s] == RING_ARMED || ring_state[s] == RING_TRIGGERED))
        stop_ring(s);
      if (bits[2]) begin
        if (ring_state[s] == RING_STOPPED)
          void'(packets[s].pop_back());
        if (ring_state[s] != RING_IDLE)
          release_ring(s);
      end
      return 0;
    endfunction

    // Empty while the march may be running or done: then the answer waits for the port.
    protected function word_queue_t bist_status_words(logic [63:0] request);
      word_queue_t words;
      if (!bist_running && !bist_done)
        words.push_back(response_word(request, 3'd0, '0));
      else if (!bist_running)
        words.push_back(response_word(request, 3'd0, BIST_DONE));
      else if (cycle < bist_start_cycle + MARCH_MIN_CYCLES)
        words.push_back(response_word(request, 3'd0, BIST_RUNNING));
      return words;
    endfunction

    protected function void push_response(int s, word_queue_t words, logic [63:0] request, int lazy);
      expected_response expected;
      int outstanding;
      outstanding = 0;
      foreach (responses[s][i])
        if (!responses[s][i].clear_marker)
          outstanding++;
      expected = new();
      expected.words = words;
      expected.request = request;
      expected.lazy = lazy;
      expected.cycle = cycle;
      expected.maybe_dropped = outstanding >= RESPONSE_DEPTH;
      if (expected.maybe_dropped)
        crowded_records++;
      expected.maybe_lost = readout_in_reset && cycle < readout_reset_cycle + SETTLE_CYCLES;
      responses[s].push_back(expected);
    endfunction

    // PORT

    // Every beat accepted on ro_t*, in order.
    function void accept(beat_t beat);
      beat_t expected;
      last_accept_cycle = cycle;

      if (held_due) begin
        held_due = 0;
        if (beat != held_beat)
          errors.push_back($sformatf("beat held over a core reset changed: %s, was %s", beat_text(beat),
                                     beat_text(held_beat)));
        return;
      end

      if (terminate_due) begin
        terminate_due = 0;
        expected.tid = 3'(open_tid);
        expected.user = KIND_ABORTED;
        expected.last = 1;
        expected.data = '0;
        packet_open = 0;
        terminations_seen++;
        if (beat != expected)
          errors.push_back($sformatf("terminating beat: got %s, expected %s", beat_text(beat),
                                     beat_text(expected)));
        return;
      end

      if (packet_open) begin
        if (int'(beat.tid) != open_tid) begin
          errors.push_back($sformatf("packet of stream %0d interleaved with %s", open_tid, beat_text(beat)));
          return;
        end
        expected = open_packet.beats[open_index];
        if (beat != expected)
          errors.push_back($sformatf("ring %0d beat %0d of %0d: got %s, expected %s", open_tid, open_index,
                                     open_packet.beats.size(), beat_text(beat), beat_text(expected)));
        open_index++;
        if (open_index == open_packet.beats.size())
          finish_packet();
        return;
      end

      case (beat.user)
        KIND_HEADER: begin
          if (packets[beat.tid].size() == 0) begin
            errors.push_back($sformatf("ring header with no stopped ring: %s", beat_text(beat)));
            return;
          end
          open_packet = packets[beat.tid].pop_front();
          packet_open = 1;
          open_is_ring = 1;
          open_tid = int'(beat.tid);
          open_index = 1;
          if (open_packet.epoch == epoch && ring_state[open_tid] == RING_STOPPED)
            ring_state[open_tid] = RING_DRAINING;
          if (open_packet.beats[0].data[19])
            overwritten_packets++;
          expected = open_packet.beats[0];
          if (beat != expected)
            errors.push_back($sformatf("ring %0d header: got %s, expected %s", open_tid, beat_text(beat),
                                       beat_text(expected)));
          if (open_packet.beats.size() == 1)
            finish_packet();
        end
        KIND_RESPONSE:
          match_response(beat);
        default:
          errors.push_back($sformatf("beat outside a packet: %s", beat_text(beat)));
      endcase
    endfunction

    protected function void finish_packet();
      packet_open = 0;
      packets_matched++;
      if (open_packet.epoch == epoch && ring_state[open_tid] == RING_DRAINING) begin
        ring_state[open_tid] = RING_RELEASING;
        ring_release_cycle[open_tid] = cycle;
      end
    endfunction

    protected function void match_response(beat_t beat);
      int s;
      expected_response expected;
      word_queue_t words;
      s = int'(beat.tid);
      if (!beat.last || beat.data[127:64] != '0)
        errors.push_back($sformatf("response record malformed: %s", beat_text(beat)));
      while (responses[s].size() != 0) begin
        expected = responses[s][0];
        if (expected.clear_marker) begin
          drops[s] = 0;
          void'(responses[s].pop_front());
          continue;
        end
        words = lazy_words(s, expected);
        if (word_among(beat.data[63:0], words)) begin
          resolve_lazy(expected, beat.data[63:0]);
          void'(responses[s].pop_front());
          responses_matched++;
          return;
        end
        if (expected.maybe_dropped) begin
          if (drops[s] < 16'hFFFF)
            drops[s]++;
          drops_seen++;
          void'(responses[s].pop_front());
          continue;
        end
        if (expected.maybe_lost) begin
          lost_seen++;
          void'(responses[s].pop_front());
          continue;
        end
        errors.push_back($sformatf("stream %0d response: got %016h, expected %016h", s, beat.data[63:0],
                                   words[0]));
        void'(responses[s].pop_front());
        return;
      end
      errors.push_back($sformatf("response with none due: %s", beat_text(beat)));
    endfunction

    protected function bit word_among(logic [63:0] word, word_queue_t words);
      foreach (words[i])
        if (word === words[i])
          return 1;
      return 0;
    endfunction

    protected function word_queue_t lazy_words(int s, expected_response expected);
      word_queue_t words;
      words = expected.words;
      if (expected.lazy == LAZY_DROP_COUNT) begin
        words.delete();
        words.push_back(response_word(expected.request, 3'd0, 32'(drops[s])));
      end
      else if (expected.lazy == LAZY_BIST_STATUS) begin
        words.delete();
        if (expected.cycle >= bist_done_by || expected.cycle > bist_start_cycle + MARCH_MAX_CYCLES)
          words.push_back(response_word(expected.request, 3'd0, BIST_DONE));
        else if (expected.cycle <= bist_running_at)
          words.push_back(response_word(expected.request, 3'd0, BIST_RUNNING));
        else begin
          words.push_back(response_word(expected.request, 3'd0, BIST_RUNNING));
          words.push_back(response_word(expected.request, 3'd0, BIST_DONE));
        end
      end
      return words;
    endfunction

    protected function void resolve_lazy(expected_response expected, logic [63:0] word);
      if (expected.lazy != LAZY_BIST_STATUS)
        return;
      if (word[39:8] == BIST_DONE && expected.cycle < bist_done_by)
        bist_done_by = expected.cycle;
      if (word[39:8] == BIST_RUNNING && expected.cycle > bist_running_at)
        bist_running_at = expected.cycle;
    endfunction

    // QUERIES FOR THE BENCH

    // A beat may be offered only while this holds.
    function bit something_due();
      if (packet_open || held_due || terminate_due)
        return 1;
      for (int s = 0; s < NUM_STREAMS; s++)
        if (packets[s].size() != 0 || responses_pending(s) != 0)
          return 1;
      return 0;
    endfunction

    // Everything that must still come out, maybe-dropped records aside
    function bit all_delivered();
      if (packet_open || held_due || terminate_due)
        return 0;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (packets[s].size() != 0)
          return 0;
        foreach (responses[s][i])
          if (!responses[s][i].clear_marker && !responses[s][i].maybe_dropped && !responses[s][i].maybe_lost)
            return 0;
      end
      return 1;
    endfunction

    function int responses_pending(int s);
      int count;
      count = 0;
      foreach (responses[s][i])
        if (!responses[s][i].clear_marker)
          count++;
      return count;
    endfunction

    // Maybe-dropped or maybe-lost records that never came are settled here.
    function void settle_leftovers();
      expected_response expected;
      for (int s = 0; s < NUM_STREAMS; s++)
        while (responses[s].size() != 0) begin
          expected = responses[s].pop_front();
          if (expected.clear_marker)
            drops[s] = 0;
          else if (expected.maybe_dropped) begin
            if (drops[s] < 16'hFFFF)
              drops[s]++;
            drops_seen++;
          end
          else if (expected.maybe_lost)
            lost_seen++;
          else
            errors.push_back($sformatf("stream %0d response %016h never came", s, expected.words[0]));
        end
    endfunction

  endclass

endpackage
