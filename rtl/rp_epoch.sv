// Epoch and swap markers.
// An epoch request comes from an EPOCH_CMD write or from the timer, which counts cycles since the
// last epoch marker and fires once at max(EPOCH_LEN, 1024) while EPOCH_LEN is nonzero. A request
// flips the count select at once when the rebalancer is idle; otherwise it waits as one pending
// marker until the swap, and is counted as deferred. The rebalancer's swap request flips the table
// select. Both select levels reach every lane through one register per lane.
module rp_epoch
  import rp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               epoch_cmd,
  input  logic [31:0]        epoch_len,
  input  logic               swap_req,

  output logic               count_sel,
  output logic               table_sel,
  output logic               epoch_marker,
  output logic               rebal_busy,
  output logic               epoch_pending,
  output logic [31:0]        epoch_count,
  output logic [31:0]        swap_count,
  output logic [31:0]        epoch_deferred,

  output logic [N_LANES-1:0] lane_count_sel,
  output logic [N_LANES-1:0] lane_table_sel
);

  localparam logic [31:0] EpochLenFloor = 32'd1024;

  // Timer length, held two below the period because the compare is registered
  logic        timer_on;
  logic [31:0] timer_limit;
  logic [31:0] timer;
  logic        timer_fired;
  logic        timer_reached;
  logic        timer_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_on    <= 1'b0;
      timer_limit <= EpochLenFloor - 32'd2;
    end else begin
      timer_on <= epoch_len != 32'd0;
      if (epoch_len < EpochLenFloor) begin
        timer_limit <= EpochLenFloor - 32'd2;
      end else begin
        timer_limit <= epoch_len - 32'd2;
      end
    end
  end

  assign timer_due = timer_on & ~timer_fired & timer_reached;

  // Request and deferral
  logic request;
  logic issue;

  assign request = epoch_cmd | timer_due;
  assign issue   = ~rebal_busy & (epoch_pending | request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer         <= 32'd0;
      timer_fired   <= 1'b0;
      timer_reached <= 1'b0;
      epoch_pending <= 1'b0;
      epoch_marker  <= 1'b0;
      rebal_busy    <= 1'b0;
      count_sel     <= 1'b0;
      table_sel     <= 1'b0;
    end else begin
      timer_reached <= ~issue & timer_on & (timer >= timer_limit);
      if (issue || !timer_on) begin
        timer       <= 32'd0;
        timer_fired <= 1'b0;
      end else begin
        timer <= timer + 32'd1;
        if (timer_due) begin
          timer_fired <= 1'b1;
        end
      end

      if (issue) begin
        epoch_pending <= 1'b0;
      end else if (request) begin
        epoch_pending <= 1'b1;
      end

      epoch_marker <= issue;
      if (issue) begin
        count_sel  <= ~count_sel;
        rebal_busy <= 1'b1;
      end else if (swap_req) begin
        table_sel  <= ~table_sel;
        rebal_busy <= 1'b0;
      end
    end
  end

  // Marker counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count    <= 32'd0;
      swap_count     <= 32'd0;
      epoch_deferred <= 32'd0;
    end else begin
      if (issue) begin
        epoch_count <= epoch_count + 32'd1;
      end
      if (swap_req) begin
        swap_count <= swap_count + 32'd1;
      end
      if (request && (rebal_busy || epoch_pending)) begin
        epoch_deferred <= epoch_deferred + 32'd1;
      end
    end
  end

  // Select levels to the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_count_sel <= '0;
      lane_table_sel <= '0;
    end else begin
      lane_count_sel <= {N_LANES{count_sel}};
      lane_table_sel <= {N_LANES{table_sel}};
    end
  end

endmodule
