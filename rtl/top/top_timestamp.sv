// Free-running timestamp counter of the core domain.
module top_timestamp (
  input  logic        clk,
  input  logic        rst_n,
  output logic [47:0] timestamp
);

  // The count starts at minus the stream lead, so the value that the ring
  // control stage samples equals the count of the cycle in which that word
  // was on st_*. No copy register is needed on the way to the rings. The
  // counter and the stream registers both act first at edge 4 after a core
  // reset: the word on st_* at edge 4 is the first taken, and its timestamp
  // is 1, hence the extra one.
  localparam logic [47:0] START = 48'(1 - top_pkg::CAPTURE_LEAD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timestamp <= START;
    end else begin
      timestamp <= timestamp + 48'd1;
    end
  end

endmodule
