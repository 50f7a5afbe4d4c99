// top_config with the clear ask decoded from the stop bit, which its equivalence proof must reject.
module top_config
  import trg_pkg::*;
  import top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // egress word, first stage
  input  logic [63:0] word_data,
  input  logic [7:0]  word_valid,
  input  logic        word_abort,
  input  logic        word_fcs_err,
  input  logic        word_cfg,

  // ring, command stage
  input  logic [2:0]  state_now,
  input  logic [8:0]  count_now,
  input  logic        overwritten_now,
  input  logic        drain_start,
  input  logic        miss,

  // march test, command stage
  input  logic        march_block,
  input  logic        bist_accept,
  input  logic [15:0] bist_status,
  output logic        bist_request,

  // settings and accepted commands
  output logic [7:0]  post_count,
  output logic [1:0]  trig_sel,
  output logic        arm_seq,
  output logic [23:0] xt_select,
  output logic        cmd_arm,
  output logic        cmd_stop,
  output logic        cmd_clear,

  // response FIFO
  input  logic        response_pop,
  output logic        response_ready,
  output logic [54:0] response_head
);

  // CHECK AND DECODE
  logic        is_command;
  logic        check_bad;
  logic        format_bad;
  logic        address_bad;
  logic [2:0]  first_op;
  logic [15:0] first_addr;
  logic [7:0]  first_select;
  logic [2:0]  first_status;

  assign first_op = word_data[CMD_OP_MSB:CMD_OP_LSB];
  assign first_addr = word_data[CMD_ADDR_MSB:CMD_ADDR_LSB];
  assign is_command = word_cfg & (|word_valid);

  assign check_bad = (crc8(word_data[63:8]) != word_data[CMD_CHECK_MSB:CMD_CHECK_LSB])
                   | (word_valid != 8'hFF) | word_abort | word_fcs_err;
  assign format_bad = word_data[CMD_RESPONSE_BIT] | ((first_op != OP_WRITE) & (first_op != OP_READ));

  // One-hot register select in address order
  assign first_select[0] = (first_addr == ADDR_CAP_CFG);
  assign first_select[1] = (first_addr == ADDR_CAP_CMD);
  assign first_select[2] = (first_addr == ADDR_CAP_STATUS);
  assign first_select[3] = (first_addr == ADDR_XT_SEL);
  assign first_select[4] = (first_addr == ADDR_DROP_COUNT);
  assign first_select[5] = (first_addr == ADDR_MISS_COUNT);
  assign first_select[6] = (first_addr == ADDR_BIST_CMD);
  assign first_select[7] = (first_addr == ADDR_BIST_STATUS);

  assign address_bad = !(|first_select)
                     | ((first_op == OP_WRITE) & (first_select[2] | first_select[7]));

  // A tile response keeps its own status.
  always_comb begin
    if (!word_data[CMD_TARGET_BIT]) begin
      first_status = word_data[CMD_STATUS_MSB:CMD_STATUS_LSB];
    end else if (check_bad) begin
      first_status = STATUS_CHECK;
    end else if (format_bad) begin
      first_status = STATUS_FORMAT;
    end else if (address_bad) begin
      first_status = STATUS_ADDRESS;
    end else begin
      first_status = STATUS_ACCEPTED;
    end
  end

  // COMMAND STAGE REGISTERS
  logic        top_command;
  logic        tile_response;
  logic [2:0]  op;
  logic [2:0]  status_first;
  logic [15:0] addr;
  logic [31:0] data;
  logic [7:0]  select;
  logic        decode_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_command <= 1'b0;
      tile_response <= 1'b0;
    end else begin
      top_command <= is_command & word_data[CMD_TARGET_BIT];
      tile_response <= is_command & !word_data[CMD_TARGET_BIT];
    end
  end

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (is_command),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    op <= first_op;
    status_first <= first_status;
    addr <= first_addr;
    data <= word_data[CMD_DATA_MSB:CMD_DATA_LSB];
    select <= first_select;
  end

  // STATE CHECKS
  logic       passed;
  logic       is_write;
  logic       is_read;
  logic       arm_asked;
  logic       clear_asked;
  logic       start_asked;
  logic       refused;
  logic       accepted;
  logic       write_enable;
  logic [2:0] status;

  assign passed = top_command & (status_first == STATUS_ACCEPTED);
  assign is_write = (op == OP_WRITE);
  assign is_read = (op == OP_READ);

  // The arm, clear and march start asks have registers of their own on the
  // free clock. Each equals passed & is_write & select[n] & data[m] of the
  // command stage, decoded one cycle earlier from the same word, but it
  // launches from the stream's free clock: the decode gate's registers are
  // clocked about 100 ps later, and the march start crosses the die in its
  // cycle (top_bist, march_block into every capture and configuration unit),
  // which missed setup by 29.5 ps at sign-off in run top-16.
  logic first_write;
  logic arm_ask;
  logic clear_ask;
  logic start_ask;

  assign first_write = is_command & word_data[CMD_TARGET_BIT]
                     & (first_status == STATUS_ACCEPTED) & (first_op == OP_WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_ask <= 1'b0;
      clear_ask <= 1'b0;
      start_ask <= 1'b0;
    end else begin
      arm_ask <= first_write & first_select[1] & word_data[CMD_DATA_LSB];
      clear_ask <= first_write & first_select[1] & word_data[CMD_DATA_LSB + 1];
      start_ask <= first_write & first_select[6] & word_data[CMD_DATA_LSB];
    end
  end

  assign arm_asked = arm_ask;
  assign clear_asked = clear_ask;
  assign start_asked = start_ask;
  assign bist_request = start_asked;

  // A march start in the same cycle is judged first and blocks every arm.
  assign refused = (arm_asked & ((state_now != RING_IDLE) | march_block))
                 | (clear_asked & ((state_now == RING_DRAINING) | drain_start))
                 | (start_asked & !bist_accept);

  assign accepted = passed & !refused;
  assign write_enable = accepted & is_write;
  assign status = (passed & refused) ? STATUS_STATE : status_first;

  assign cmd_arm = write_enable & select[1] & data[0];
  assign cmd_stop = write_enable & select[1] & data[1];
  assign cmd_clear = write_enable & select[1] & data[2];

  // CAPTURE SETTINGS
  logic [10:0] cap_cfg;
  logic        cap_cfg_write;
  logic        cap_cfg_clk;

  assign cap_cfg_write = write_enable & select[0];

  clock_gate u_cap_cfg_gate (
    .clk         (clk),
    .enable      (cap_cfg_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cap_cfg_clk)
  );

  always_ff @(posedge cap_cfg_clk) begin
    if (!rst_n) begin
      cap_cfg <= '0;
    end else begin
      cap_cfg <= data[10:0];
    end
  end

  assign post_count = cap_cfg[7:0];
  assign trig_sel = cap_cfg[9:8];
  assign arm_seq = cap_cfg[10];

  // CROSS-TRIGGER SELECTS
  logic xt_write;
  logic xt_clk;

  assign xt_write = write_enable & select[3];

  clock_gate u_xt_gate (
    .clk         (clk),
    .enable      (xt_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (xt_clk)
  );

  always_ff @(posedge xt_clk) begin
    if (!rst_n) begin
      xt_select <= '0;
    end else begin
      xt_select <= data[23:0];
    end
  end

  // MISSED WORDS
  logic [31:0] miss_count;
  logic        miss_write;
  logic        miss_clk;

  assign miss_write = write_enable & select[5];

  clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (miss | miss_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  // Saturating, cleared by a write
  always_ff @(posedge miss_clk) begin
    if (!rst_n || miss_write) begin
      miss_count <= '0;
    end else if (miss_count != 32'hFFFF_FFFF) begin
      miss_count <= miss_count + 32'd1;
    end
  end

  // READ DATA
  logic [31:0] read_data;
  logic [15:0] drop_count;

  assign read_data = ({32{select[0]}} & {21'd0, cap_cfg})
                   | ({32{select[2]}} & {19'd0, overwritten_now, count_now, state_now})
                   | ({32{select[3]}} & {8'd0, xt_select})
                   | ({32{select[4]}} & {16'd0, drop_count})
                   | ({32{select[5]}} & miss_count)
                   | ({32{select[7]}} & {16'd0, bist_status});

  // RESPONSE
  logic        record;
  logic [31:0] response_data;
  logic [54:0] response;

  assign record = (top_command & (is_read | (status != STATUS_ACCEPTED)))
                | (tile_response & (is_read | (status_first != STATUS_ACCEPTED)));
  assign response_data = (accepted & is_read) ? read_data : data;
  // Only top commands carry the target bit set.
  assign response = {op, top_command, status, addr, response_data};

  // RESPONSE FIFO
  logic [RESPONSE_DEPTH-1:0][54:0] slot;
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  fill;
  logic        full;
  logic        push;
  logic        drop;

  assign full = fill[3];
  assign push = record & !full;
  assign drop = record & full;

  // The slot at write_ptr is clocked for every command that may record, so
  // that the gate enable stays clear of the command check, which crosses the
  // die. Without a push that slot stays free and is never read.
  logic        may_record;

  assign may_record = (top_command | tile_response) & !full;

  for (genvar i = 0; i < RESPONSE_DEPTH; i++) begin : g_slot
    logic        slot_clk;
    logic [54:0] stored;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (may_record & (write_ptr == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= response;
    end

    assign slot[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (response_pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      fill <= fill + {3'd0, push} - {3'd0, response_pop};
    end
  end

  assign response_ready = (fill != 4'd0);
  assign response_head = slot[read_ptr];

  // DROPPED RESPONSES
  logic drop_write;
  logic drop_clk;

  assign drop_write = write_enable & select[4];

  // Gated on any command while full, for the same reason as the slots.
  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (((top_command | tile_response) & full) | drop_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  // Saturating, cleared by a write
  always_ff @(posedge drop_clk) begin
    if (!rst_n || drop_write) begin
      drop_count <= '0;
    end else if (drop && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
