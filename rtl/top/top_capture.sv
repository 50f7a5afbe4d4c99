// Capture ring of one stream: egress registers, ring control and its SRAM.
module top_capture
  import trg_pkg::*;
  import top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         drain_rst_n,
  input  logic         scan_en,

  // tile egress
  input  logic [63:0]  eg_data,
  input  logic [7:0]   eg_valid,
  input  logic         eg_sof,
  input  logic         eg_eof,
  input  logic         eg_abort,
  input  logic         eg_fcs_err,
  input  logic         eg_cfg,
  input  logic [3:0]   eg_trig,
  input  logic [3:0]   eg_arm,
  input  logic [47:0]  timestamp,

  // egress word to the command decoder
  output logic [63:0]  word_data,
  output logic [7:0]   word_valid,
  output logic         word_abort,
  output logic         word_fcs_err,
  output logic         word_cfg,

  // settings and accepted commands, command stage
  input  logic [7:0]   post_count,
  input  logic [1:0]   trig_sel,
  input  logic         arm_seq,
  input  logic         march_block,
  input  logic         cmd_arm,
  input  logic         cmd_stop,
  input  logic         cmd_clear,

  // ring status, command stage
  output logic [2:0]   state_now,        // after the word in the command stage
  output logic [8:0]   count_now,
  output logic         overwritten_now,
  output logic         drain_start,
  output logic         miss,
  output logic         ring_idle,
  output logic         ring_stopped,

  // drain
  input  logic         drain_select,
  input  logic         drain_read,
  input  logic [7:0]   drain_addr,
  input  logic         drain_done,
  output logic [19:0]  header,
  output logic [7:0]   oldest,

  // march test
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_value,

  output logic [127:0] rd_out
);

  // EGRESS REGISTERS
  // The egress pins are up to 100 um away, so nothing but a register sits
  // in front of the ring logic.
  logic [3:0] word_trig;
  logic [3:0] word_arm;
  logic       word_sof;
  logic       word_eof;

  always_ff @(posedge clk) begin
    word_data <= eg_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
      word_sof <= 1'b0;
      word_eof <= 1'b0;
      word_abort <= 1'b0;
      word_fcs_err <= 1'b0;
      word_cfg <= 1'b0;
      word_trig <= '0;
      word_arm <= '0;
    end else begin
      word_valid <= eg_valid;
      word_sof <= eg_sof;
      word_eof <= eg_eof;
      word_abort <= eg_abort;
      word_fcs_err <= eg_fcs_err;
      word_cfg <= eg_cfg;
      word_trig <= eg_trig;
      word_arm <= eg_arm;
    end
  end

  // COMMAND STAGE WORD
  logic [63:0] stage_data;
  logic [7:0]  stage_valid;
  logic        stage_sof;
  logic        stage_eof;
  logic        stage_abort;
  logic        stage_fcs_err;
  logic        stage_cfg;
  logic [3:0]  stage_trig;
  logic [3:0]  stage_arm;

  always_ff @(posedge clk) begin
    stage_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_sof <= 1'b0;
      stage_eof <= 1'b0;
      stage_abort <= 1'b0;
      stage_fcs_err <= 1'b0;
      stage_cfg <= 1'b0;
      stage_trig <= '0;
      stage_arm <= '0;
    end else begin
      stage_valid <= word_valid;
      stage_sof <= word_sof;
      stage_eof <= word_eof;
      stage_abort <= word_abort;
      stage_fcs_err <= word_fcs_err;
      stage_cfg <= word_cfg;
      stage_trig <= word_trig;
      stage_arm <= word_arm;
    end
  end

  // RING STATE
  logic [2:0] state;
  logic [7:0] write_ptr;
  logic [8:0] count;
  logic       overwritten;
  logic       trig_present;
  logic [7:0] trig_addr;
  logic [7:0] post_left;

  // WORD IN THE COMMAND STAGE
  logic       has_valid;
  logic       trig_hit;
  logic       arm_hit;
  logic       pulse_arm;
  logic       capturing;
  logic       ring_write;
  logic       mark;
  logic       post_write;
  logic [2:0] word_state;
  logic [8:0] word_count;
  logic       word_overwritten;

  assign has_valid = |stage_valid;
  assign trig_hit = stage_trig[trig_sel] & !march_block;
  assign arm_hit = stage_arm[trig_sel] & arm_seq & !march_block;

  // An idle ring is always empty, so an arm pulse needs no clearing here.
  assign pulse_arm = (state == RING_IDLE) & arm_hit;
  assign capturing = pulse_arm | (state == RING_ARMED) | (state == RING_TRIGGERED);
  assign ring_write = capturing & (has_valid | trig_hit);
  // Only a ring armed before the word takes its trigger: a trigger on the word
  // that arms the ring through ARM_SEQ is ignored, and that word is written
  // unmarked.
  assign mark = ring_write & trig_hit & (state == RING_ARMED);
  assign post_write = ring_write & (state == RING_TRIGGERED);
  assign miss = has_valid & !stage_cfg & !capturing;

  // Level after the word
  always_comb begin
    word_state = state;
    if (pulse_arm) begin
      word_state = RING_ARMED;
    end
    if (mark) begin
      word_state = (post_count == 8'd0) ? RING_STOPPED : RING_TRIGGERED;
    end
    if (post_write && post_left == 8'd1) begin
      word_state = RING_STOPPED;
    end
  end

  // Entry count and overwrite
  assign word_count = (ring_write && !count[8]) ? count + 9'd1 : count;
  assign word_overwritten = overwritten | (ring_write & count[8]);

  assign state_now = word_state;
  assign count_now = word_count;
  assign overwritten_now = word_overwritten;

  // COMMANDS AND DRAIN
  logic [2:0] command_state;
  logic       drain_finish;
  logic       drain_abandon;
  logic [2:0] next_state;

  // Accepted commands apply after their own word
  always_comb begin
    command_state = word_state;
    if (cmd_arm) begin
      command_state = RING_ARMED;
    end
    if (cmd_stop && (command_state == RING_ARMED || command_state == RING_TRIGGERED)) begin
      command_state = RING_STOPPED;
    end
    if (cmd_clear && (command_state == RING_ARMED || command_state == RING_TRIGGERED || command_state == RING_STOPPED)) begin
      command_state = RING_IDLE;
    end
  end

  assign drain_start = drain_select & (state == RING_STOPPED);
  assign drain_finish = drain_done & (state == RING_DRAINING);
  assign drain_abandon = !drain_rst_n & (state == RING_DRAINING);

  // Drain events
  always_comb begin
    next_state = command_state;
    if (drain_start) begin
      next_state = RING_DRAINING;
    end
    if (drain_finish) begin
      next_state = RING_IDLE;
    end
    if (drain_abandon) begin
      next_state = RING_STOPPED;
    end
  end

  // Ring registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RING_IDLE;
      write_ptr <= '0;
      count <= '0;
      overwritten <= 1'b0;
      trig_present <= 1'b0;
      trig_addr <= '0;
      post_left <= '0;
    end else begin
      state <= next_state;
      if (next_state == RING_IDLE) begin
        write_ptr <= '0;
        count <= '0;
        overwritten <= 1'b0;
        trig_present <= 1'b0;
      end else begin
        if (ring_write) begin
          write_ptr <= write_ptr + 8'd1;
        end
        count <= word_count;
        overwritten <= word_overwritten;
        if (mark) begin
          trig_present <= 1'b1;
          trig_addr <= write_ptr;
        end
      end
      if (mark) begin
        post_left <= post_count;
      end else if (post_write) begin
        post_left <= post_left - 8'd1;
      end
    end
  end

  assign ring_idle = (state == RING_IDLE);
  assign ring_stopped = (state == RING_STOPPED);

  // HEADER
  // With fewer than 256 entries the oldest is at address 0, otherwise at the
  // write pointer. The trigger entry is never overwritten, because at most
  // 255 entries follow it.
  logic [7:0] trig_position;

  assign oldest = count[8] ? write_ptr : 8'd0;
  assign trig_position = trig_present ? trig_addr - oldest : 8'd0;
  assign header = {overwritten, trig_present, 1'b0, trig_position, count};

  // SRAM INPUT REGISTERS
  // Placed next to the SRAM, so that its 50 ps hold is met by the register
  // and not by delay cells.
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wd;
  logic         read_here;
  logic         wd_load;
  logic         wd_clk;
  logic [127:0] entry;

  assign read_here = drain_read & drain_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= bist_enable | read_here | ring_write;
      ram_we <= bist_enable ? bist_write : ring_write;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_enable) begin
      ram_addr <= bist_addr;
    end else if (read_here) begin
      ram_addr <= drain_addr;
    end else begin
      ram_addr <= write_ptr;
    end
  end

  assign entry = {timestamp, 2'b00, mark, stage_cfg, stage_fcs_err, stage_abort,
                  stage_eof, stage_sof, stage_valid, stage_data};

  // The write data register holds no reset value, so its gate needs no reset term.
  assign wd_load = ring_write | (bist_enable & bist_write);

  clock_gate u_wd_gate (
    .clk         (clk),
    .enable      (wd_load),
    .test_enable (scan_en),
    .gated_clk   (wd_clk)
  );

  always_ff @(posedge wd_clk) begin
    if (bist_enable) begin
      ram_wd <= {128{bist_value}};
    end else begin
      ram_wd <= entry;
    end
  end

  capture_ram u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wd),
    .rd_out  (rd_out)
  );

endmodule
