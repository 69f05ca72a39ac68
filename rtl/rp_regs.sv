// AXI4-Lite register file.
// The slave and the register file run on axi_clk. A write waits until both its address and data are
// held, then takes effect in the next cycle; a read is answered in the cycle after its address is held.
// The handshake state takes the AXI reset, and the registers take the core reset. Writes that must
// act in the core (epoch command, splitter write, CTRL) flip a toggle, which the clk side turns into
// exactly one clk pulse, and the clk side returns the lane status as registered levels.
module rp_regs
  import rp_pkg::*;
(
  input  logic                      axi_clk,
  input  logic                      axi_rst_n,
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // AXI4-Lite slave
  input  logic [11:0]               s_axil_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                s_axil_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      s_axil_awvalid,
  output logic                      s_axil_awready,
  input  logic [31:0]               s_axil_wdata,
  input  logic [3:0]                s_axil_wstrb,
  input  logic                      s_axil_wvalid,
  output logic                      s_axil_wready,
  output logic [1:0]                s_axil_bresp,
  output logic                      s_axil_bvalid,
  input  logic                      s_axil_bready,
  input  logic [11:0]               s_axil_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                s_axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      s_axil_arvalid,
  output logic                      s_axil_arready,
  output logic [31:0]               s_axil_rdata,
  output logic [1:0]                s_axil_rresp,
  output logic                      s_axil_rvalid,
  input  logic                      s_axil_rready,

  // Lane status
  input  logic [N_LANES-1:0]        lane_init_done,
  input  logic [N_LANES-1:0]        lane_paused_empty,
  output logic                      all_init_done,

  // Lane configuration
  output logic [N_LANES-1:0][1:0]   lane_key_type,
  output logic [N_LANES-1:0]        lane_pause,
  output logic [N_LANES-1:0]        lane_split_write,
  output logic [8:0]                split_index,
  output logic [63:0]               split_data,

  // Epoch unit and rebalancer
  output logic                      epoch_cmd,
  output logic [31:0]               epoch_len,
  input  logic                      rebal_busy,
  input  logic                      epoch_pending,
  input  logic                      count_sel,
  input  logic                      table_sel,
  input  logic [31:0]               epoch_count,
  input  logic [31:0]               swap_count,
  input  logic [31:0]               epoch_deferred,
  input  logic [31:0]               rebal_cycles,
  input  logic [43:0]               last_total,

  // Statistics
  output logic                      stat_read_last,
  output logic [31:0]               stat_read_select,
  input  logic [47:0]               stat_read_data
);

  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlvErr = 2'b10;

  localparam logic [3:0] RegId = 4'h0;
  localparam logic [3:0] RegCtrl = 4'h1;
  localparam logic [3:0] RegStatus = 4'h2;
  localparam logic [3:0] RegEpochCmd = 4'h3;
  localparam logic [3:0] RegEpochLen = 4'h4;
  localparam logic [3:0] RegEpochCount = 4'h5;
  localparam logic [3:0] RegSwapCount = 4'h6;
  localparam logic [3:0] RegEpochDeferred = 4'h7;
  localparam logic [3:0] RegSplitIndex = 4'h8;
  localparam logic [3:0] RegSplitDataLo = 4'h9;
  localparam logic [3:0] RegSplitDataHi = 4'ha;
  localparam logic [3:0] RegSplitRefused = 4'hb;
  localparam logic [3:0] RegRebalCycles = 4'hc;
  localparam logic [3:0] RegLastTotalLo = 4'hd;
  localparam logic [3:0] RegLastTotalHi = 4'he;

  localparam logic [31:0] IdValue = 32'h5250_0000 | 32'(N_LANES);

  // Pause round trip in clk cycles between the CTRL write and the first splitter write that may
  // rely on the status: lane_pause register, the lane, status capture, all-lanes register, sampling
  localparam int PauseRoundTrip = 1 + LANE_PAUSE_DELAY + 2 + 1;

  // Core status from the clk side
  logic all_paused_empty;
  logic round_trip_done;
  logic split_allowed;
  logic ctrl_pause;
  logic [1:0] ctrl_key_type;

  assign split_allowed = ctrl_pause & all_init_done & all_paused_empty & round_trip_done;

  // Write handshake
  logic        aw_held;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] aw_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_go;
  logic        aw_held_next;
  logic        w_held_next;

  // The handshake reset gates the write, because the register file and the toggles take the core
  // reset and would otherwise act on a held write at the edge at which the AXI reset clears it.
  assign write_go     = aw_held & w_held & ~s_axil_bvalid & axi_rst_n;
  assign aw_held_next = (s_axil_awvalid & s_axil_awready) | (aw_held & ~write_go);
  assign w_held_next  = (s_axil_wvalid & s_axil_wready) | (w_held & ~write_go);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held        <= 1'b0;
      w_held         <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
    end else begin
      aw_held        <= aw_held_next;
      w_held         <= w_held_next;
      s_axil_awready <= ~aw_held_next;
      s_axil_wready  <= ~w_held_next;
    end
    if (s_axil_awvalid && s_axil_awready) begin
      aw_addr <= s_axil_awaddr;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
  end

  // Write decode
  logic       write_low;
  logic       write_mapped;
  logic [3:0] write_reg;
  logic       write_core;
  logic       write_refused;
  logic       write_effect;
  logic       write_error;

  assign write_reg     = aw_addr[5:2];
  assign write_low     = aw_addr[11:6] == 6'd0;
  assign write_mapped  = (write_low & (write_reg != 4'hf))
                       | (aw_addr[11:8] == 4'h1)
                       | (aw_addr[11:8] == 4'h2);
  assign write_core    = ~(write_low & (write_reg == RegId));
  assign write_refused = write_low & (write_reg == RegSplitDataHi) & ~split_allowed;
  assign write_error   = (w_strb != 4'd0)
                       & (~write_mapped | (write_core & (~all_init_done | write_refused)));
  assign write_effect  = write_go & (w_strb != 4'd0) & write_mapped & write_core
                       & all_init_done & ~write_refused;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_go) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
    if (write_go) begin
      s_axil_bresp <= write_error ? RespSlvErr : RespOkay;
    end
  end

  // Register file
  logic        ctrl_write;
  logic        epoch_len_write;
  logic        split_index_write;
  logic        split_lo_write;
  logic        split_hi_write;
  logic        ctrl_clk;
  logic        epoch_len_clk;
  logic        split_index_clk;
  logic        split_lo_clk;
  logic        split_hi_clk;
  logic [31:0] split_lo;
  logic [31:0] split_hi;
  logic [31:0] split_refused;
  logic        ctrl_toggle;
  logic        epoch_toggle;
  logic        split_toggle;

  assign ctrl_write        = write_effect & write_low & (write_reg == RegCtrl);
  assign epoch_len_write   = write_effect & write_low & (write_reg == RegEpochLen);
  assign split_index_write = write_effect & write_low & (write_reg == RegSplitIndex);
  assign split_lo_write    = write_effect & write_low & (write_reg == RegSplitDataLo);
  assign split_hi_write    = write_effect & write_low & (write_reg == RegSplitDataHi);

  rp_icg u_ctrl_gate (
    .clk       (axi_clk),
    .enable    (ctrl_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  rp_icg u_epoch_len_gate (
    .clk       (axi_clk),
    .enable    (epoch_len_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (epoch_len_clk)
  );

  rp_icg u_split_index_gate (
    .clk       (axi_clk),
    .enable    (split_index_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (split_index_clk)
  );

  rp_icg u_split_lo_gate (
    .clk       (axi_clk),
    .enable    (split_lo_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (split_lo_clk)
  );

  rp_icg u_split_hi_gate (
    .clk       (axi_clk),
    .enable    (split_hi_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (split_hi_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      ctrl_pause    <= 1'b0;
      ctrl_key_type <= 2'd0;
    end else begin
      ctrl_pause    <= w_data[0];
      ctrl_key_type <= w_data[2:1];
    end
  end

  always_ff @(posedge epoch_len_clk) begin
    if (!rst_n) begin
      epoch_len <= 32'd0;
    end else begin
      epoch_len <= w_data;
    end
  end

  always_ff @(posedge split_index_clk) begin
    if (!rst_n) begin
      split_index <= 9'd0;
    end else begin
      split_index <= w_data[8:0];
    end
  end

  always_ff @(posedge split_lo_clk) begin
    if (!rst_n) begin
      split_lo <= 32'd0;
    end else begin
      split_lo <= w_data;
    end
  end

  always_ff @(posedge split_hi_clk) begin
    if (!rst_n) begin
      split_hi <= 32'd0;
    end else begin
      split_hi <= w_data;
    end
  end

  assign split_data = {split_hi, split_lo};

  // Events toward the clk side
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      ctrl_toggle   <= 1'b0;
      epoch_toggle  <= 1'b0;
      split_toggle  <= 1'b0;
      split_refused <= 32'd0;
    end else begin
      if (ctrl_write) begin
        ctrl_toggle <= ~ctrl_toggle;
      end
      if (write_effect && write_low && write_reg == RegEpochCmd && w_data[0]) begin
        epoch_toggle <= ~epoch_toggle;
      end
      if (split_hi_write) begin
        split_toggle <= ~split_toggle;
      end
      if (write_go && w_strb != 4'd0 && write_low && write_reg == RegSplitDataHi
          && all_init_done && !split_allowed) begin
        split_refused <= split_refused + 32'd1;
      end
    end
  end

  // Read handshake
  logic        ar_held;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] ar_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_go;
  logic        ar_held_next;

  // Gated as write_go, so an abandoned read loads no upper statistics latch.
  assign read_go      = ar_held & ~s_axil_rvalid & axi_rst_n;
  assign ar_held_next = (s_axil_arvalid & s_axil_arready) | (ar_held & ~read_go);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ar_held        <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      ar_held        <= ar_held_next;
      s_axil_arready <= ~ar_held_next;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      ar_addr          <= s_axil_araddr;
      stat_read_select <= 32'd1 << s_axil_araddr[7:3];
    end
  end

  // The statistics read their word on clk from the held address, one clk edge before read_go. The
  // partition goes to them decoded at the address capture, because the word mux lies across the die.
  assign stat_read_last = ar_addr[9];

  // Read decode
  logic        read_low;
  logic        read_stat;
  logic        read_mapped;
  logic [3:0]  read_reg;
  logic        read_core;
  logic        read_error;
  logic [31:0] read_value;
  logic [15:0] stat_high [2][32];

  assign read_reg    = ar_addr[5:2];
  assign read_low    = ar_addr[11:6] == 6'd0;
  assign read_stat   = (ar_addr[11:8] == 4'h1) | (ar_addr[11:8] == 4'h2);
  assign read_mapped = (read_low & (read_reg != 4'hf)) | read_stat;
  assign read_core   = ~(read_low & (read_reg == RegId));
  assign read_error  = ~read_mapped | (read_core & ~all_init_done);

  always_comb begin
    read_value = 32'd0;
    if (read_stat) begin
      if (ar_addr[2]) begin
        read_value = {16'd0, stat_high[ar_addr[9]][ar_addr[7:3]]};
      end else begin
        read_value = stat_read_data[31:0];
      end
    end else begin
      case (read_reg)
        RegId:            read_value = IdValue;
        RegCtrl:          read_value = {29'd0, ctrl_key_type, ctrl_pause};
        RegStatus:        read_value = {25'd0, split_allowed, table_sel, count_sel, epoch_pending,
                                        rebal_busy, all_paused_empty, all_init_done};
        RegEpochLen:      read_value = epoch_len;
        RegEpochCount:    read_value = epoch_count;
        RegSwapCount:     read_value = swap_count;
        RegEpochDeferred: read_value = epoch_deferred;
        RegSplitIndex:    read_value = {23'd0, split_index};
        RegSplitDataLo:   read_value = split_lo;
        RegSplitDataHi:   read_value = split_hi;
        RegSplitRefused:  read_value = split_refused;
        RegRebalCycles:   read_value = rebal_cycles;
        RegLastTotalLo:   read_value = last_total[31:0];
        RegLastTotalHi:   read_value = {20'd0, last_total[43:32]};
        default:          read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_go) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
    if (read_go) begin
      s_axil_rresp <= read_error ? RespSlvErr : RespOkay;
      s_axil_rdata <= read_error ? 32'd0 : read_value;
    end
  end

  // Upper statistics words, latched by each read of the lower word
  for (genvar k = 0; k < 2; k++) begin : g_latch_kind
    for (genvar p = 0; p < 32; p++) begin : g_latch_part
      logic latch_enable;
      logic latch_clk;

      assign latch_enable = ~rst_n
                          | (read_go & read_stat & ~ar_addr[2] & all_init_done
                             & (ar_addr[9] == 1'(k)) & (ar_addr[7:3] == 5'(p)));

      rp_icg u_gate (
        .clk       (axi_clk),
        .enable    (latch_enable),
        .scan_en   (scan_en),
        .gated_clk (latch_clk)
      );

      logic [15:0] high;

      always_ff @(posedge latch_clk) begin
        if (!rst_n) begin
          high <= 16'd0;
        end else begin
          high <= stat_read_data[47:32];
        end
      end

      assign stat_high[k][p] = high;
    end
  end

  // Clk side: one pulse per toggle
  logic ctrl_seen;
  logic epoch_seen;
  logic split_seen;
  logic ctrl_event;
  logic [7:0] round_trip_count;

  assign ctrl_event = ctrl_toggle ^ ctrl_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_seen        <= 1'b0;
      epoch_seen       <= 1'b0;
      split_seen       <= 1'b0;
      epoch_cmd        <= 1'b0;
      lane_split_write <= '0;
      lane_pause       <= '0;
      lane_key_type    <= '0;
      round_trip_count <= 8'd0;
      round_trip_done  <= 1'b0;
    end else begin
      ctrl_seen        <= ctrl_toggle;
      epoch_seen       <= epoch_toggle;
      split_seen       <= split_toggle;
      epoch_cmd        <= epoch_toggle ^ epoch_seen;
      lane_split_write <= {N_LANES{split_toggle ^ split_seen}};
      lane_pause       <= {N_LANES{ctrl_pause}};
      lane_key_type    <= {N_LANES{ctrl_key_type}};

      // Pause round trip, counted from the CTRL write
      if (ctrl_event) begin
        round_trip_count <= 8'd1;
        round_trip_done  <= 1'b0;
      end else if (!round_trip_done) begin
        round_trip_count <= round_trip_count + 8'd1;
        round_trip_done  <= round_trip_count >= 8'(PauseRoundTrip - 2);
      end
    end
  end

  // Clk side: lane status
  logic [N_LANES-1:0] init_done_seen;
  logic [N_LANES-1:0] paused_empty_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_seen    <= '0;
      paused_empty_seen <= '0;
      all_init_done     <= 1'b0;
      all_paused_empty  <= 1'b0;
    end else begin
      init_done_seen    <= lane_init_done;
      paused_empty_seen <= lane_paused_empty;
      all_init_done     <= &init_done_seen;
      all_paused_empty  <= &paused_empty_seen;
    end
  end

endmodule
