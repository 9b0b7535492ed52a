// APB3 register file, configuration senders, status and interrupt.
module top_apb (
  input              clk,
  input              rst_n,
  input              pclk_running,        // resets seen on pclk through two flops
  input              rxclk_running,
  input              txclk_running,
  input      [3:0]   smp_running,
  input      [11:0]  paddr,
  input              psel,
  input              penable,
  input              pwrite,
  input      [31:0]  pwdata,
  output reg [31:0]  prdata,
  output             pready,
  output reg         pslverr,
  output reg         irq,
  output     [37:0]  rxclk_cfg_data,
  output             rxclk_cfg_toggle,
  input              rxclk_cfg_ack,
  input              rxclk_cfg_reload,
  output     [3:0]   txclk_cfg_data,
  output             txclk_cfg_toggle,
  input              txclk_cfg_ack,
  input              txclk_cfg_reload,
  output     [111:0] lane_cfg_data,       // lane p in bits 28p+27:28p
  output     [3:0]   lane_cfg_toggle,
  input      [3:0]   lane_cfg_ack,
  input      [3:0]   lane_cfg_reload,
  input      [15:0]  lane_status,         // lane p in bits 4p+3:4p
  input      [3:0]   fill_error_toggle,
  input              aligned
);

  assign pready = 1'b1;

  // SETTLING AFTER THE PCLK RESET
  // The return synchronizers show their reset value for two edges, and the
  // status edge detection needs one more.
  reg [2:0] settle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'b000;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  wire settled = settle[2];

  // ADDRESS DECODE
  wire [9:0] word = paddr[11:2];
  wire select_id = (word == 10'h000);
  wire select_control = (word == 10'h001);
  wire select_slicer = (word == 10'h002);
  wire select_deskew = (word == 10'h003);
  wire select_timing = (word == 10'h004);
  wire select_tx_enable = (word == 10'h005);
  wire select_status = (word == 10'h006);
  wire select_irq_enable = (word == 10'h007);
  wire [3:0] select_lane_cfg = {word == 10'h058, word == 10'h050, word == 10'h048, word == 10'h040};
  wire [3:0] select_lane_stat = {word == 10'h059, word == 10'h051, word == 10'h049, word == 10'h041};

  wire select_rxclk = select_control | select_slicer | select_deskew | select_timing;
  wire domain_in_reset = (select_rxclk & ~rxclk_running) | (select_tx_enable & ~txclk_running) | (|((select_lane_cfg | select_lane_stat) & ~smp_running));

  // ACCESS PHASES
  // Read data and the error are registered at the end of the setup phase, so
  // that the outputs come from flops in the access phase.
  wire setup = psel & ~penable;
  wire write_access = psel & penable & pwrite & ~pslverr;

  // REGISTERS
  reg  [2:0]  control;
  reg  [10:0] slicer_level;
  reg  [15:0] deskew;
  reg  [3:0]  kp;
  reg  [3:0]  ki;
  reg  [3:0]  tx_enable;
  reg  [9:0]  status;
  reg  [13:0] irq_enable;
  reg  [4:0]  lane_adapt [0:3];
  reg  [7:0]  lane_offset_1 [0:3];
  reg  [7:0]  lane_offset_2 [0:3];
  reg  [3:0]  lane_clear [0:3];

  wire write_rxclk = write_access & select_rxclk;
  wire write_tx_enable = write_access & select_tx_enable;
  wire [3:0] write_lane_cfg = {4{write_access}} & select_lane_cfg;
  wire [3:0] write_lane_stat = {4{write_access}} & select_lane_stat;
  wire [3:0] lane_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 3'b111;
      slicer_level <= 11'h100;
      deskew <= 16'd0;
      kp <= 4'd4;
      ki <= 4'd0;
      tx_enable <= 4'hf;
      irq_enable <= 14'd0;
    end else begin
      if (write_access && select_control) begin
        control <= pwdata[2:0];
      end
      if (write_access && select_slicer) begin
        slicer_level <= pwdata[10:0];
      end
      if (write_access && select_deskew) begin
        deskew <= pwdata[15:0];
      end
      if (write_access && select_timing) begin
        kp <= pwdata[3:0];
        ki <= pwdata[11:8];
      end
      if (write_tx_enable) begin
        tx_enable <= pwdata[3:0];
      end
      if (write_access && select_irq_enable) begin
        irq_enable <= pwdata[13:0];
      end
    end
  end

  // Lane copies. A clear mask waits here until a transfer carries it, and is
  // dropped while the lane is in reset, since the reset clears the flags.
  integer lane;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        lane_adapt[lane] <= 5'b01111;
        lane_offset_1[lane] <= 8'd0;
        lane_offset_2[lane] <= 8'd0;
        lane_clear[lane] <= 4'd0;
      end
    end else begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (write_lane_cfg[lane]) begin
          lane_adapt[lane] <= pwdata[4:0];
          lane_offset_1[lane] <= pwdata[15:8];
          lane_offset_2[lane] <= pwdata[23:16];
        end
        if (!smp_running[lane]) begin
          lane_clear[lane] <= 4'd0;
        end else if (write_lane_stat[lane]) begin
          lane_clear[lane] <= (lane_clear[lane] & {4{~lane_start[lane]}}) | pwdata[3:0];
        end else if (lane_start[lane]) begin
          lane_clear[lane] <= 4'd0;
        end
      end
    end
  end

  // STATUS CROSSINGS
  wire [4:0]  rxclk_status;
  wire [15:0] lane_status_seen;
  reg  [3:0]  fill_toggle_previous;

  rxdsp_sync #(.WIDTH(5))  u_sync_rxclk_status (.clk(clk), .rst_n(rst_n), .d({aligned, fill_error_toggle}), .q(rxclk_status));
  rxdsp_sync #(.WIDTH(16)) u_sync_lane_status  (.clk(clk), .rst_n(rst_n), .d(lane_status), .q(lane_status_seen));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_toggle_previous <= 4'd0;
    end else begin
      fill_toggle_previous <= rxclk_status[3:0];
    end
  end

  // LANE FAULTS
  // Only the error-return faults count. Slips and the store wrap happen in
  // normal traffic and would hold the interrupt high on a working link.
  wire [3:0] lane_fault;

  assign lane_fault[0] = lane_status_seen[0] | lane_status_seen[1];
  assign lane_fault[1] = lane_status_seen[4] | lane_status_seen[5];
  assign lane_fault[2] = lane_status_seen[8] | lane_status_seen[9];
  assign lane_fault[3] = lane_status_seen[12] | lane_status_seen[13];

  // STATUS AND INTERRUPT
  // A clear in the same cycle as an event leaves the bit set.
  wire [3:0] fill_event = {4{settled & rxclk_running}} & (rxclk_status[3:0] ^ fill_toggle_previous);
  wire [9:0] status_events = {~txclk_running, ~rxclk_running, ~smp_running, fill_event};
  wire [9:0] status_clear = (write_access && select_status) ? pwdata[9:0] : 10'd0;
  wire [9:0] status_next = (status & ~status_clear) | status_events;
  wire [13:0] irq_enable_next = (write_access && select_irq_enable) ? pwdata[13:0] : irq_enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 10'd0;
      irq <= 1'b0;
    end else begin
      status <= status_next;
      irq <= |({lane_fault, status_next} & irq_enable_next);
    end
  end

  // READ DATA
  reg [31:0] read_value;
  integer    index;

  always @(*) begin
    read_value = 32'd0;
    if (select_id) begin
      read_value = 32'h5258_4453;
    end
    if (select_control) begin
      read_value[2:0] = control;
    end
    if (select_slicer) begin
      read_value[10:0] = slicer_level;
    end
    if (select_deskew) begin
      read_value[15:0] = deskew;
    end
    if (select_timing) begin
      read_value[3:0] = kp;
      read_value[11:8] = ki;
    end
    if (select_tx_enable) begin
      read_value[3:0] = tx_enable;
    end
    if (select_status) begin
      read_value[9:0] = status;
      read_value[13:10] = lane_fault;
      read_value[16] = rxclk_status[4];
    end
    if (select_irq_enable) begin
      read_value[13:0] = irq_enable;
    end
    for (index = 0; index < 4; index = index + 1) begin
      if (select_lane_cfg[index]) begin
        read_value[4:0] = lane_adapt[index];
        read_value[15:8] = lane_offset_1[index];
        read_value[23:16] = lane_offset_2[index];
      end
      if (select_lane_stat[index]) begin
        read_value[3:0] = lane_status_seen[4*index+3 -: 4];
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= 32'd0;
      pslverr <= 1'b0;
    end else begin
      prdata <= (setup && !pwrite && !domain_in_reset) ? read_value : 32'd0;
      pslverr <= setup & domain_in_reset;
    end
  end

  // CONFIGURATION SENDERS
  top_config_sender #(.WIDTH(38), .RESET_VALUE({4'd0, 4'd4, 16'd0, 11'h100, 3'b111})) u_sender_rxclk (
    .clk            (clk),
    .rst_n          (rst_n),
    .settled        (settled),
    .pclk_running   (pclk_running),
    .domain_running (rxclk_running),
    .request        (write_rxclk),
    .value          ({ki, kp, deskew, slicer_level, control}),
    .ack            (rxclk_cfg_ack),
    .reload         (rxclk_cfg_reload),
    .held           (rxclk_cfg_data),
    .toggle         (rxclk_cfg_toggle),
    .start          ()
  );

  top_config_sender #(.WIDTH(4), .RESET_VALUE(4'hf)) u_sender_txclk (
    .clk            (clk),
    .rst_n          (rst_n),
    .settled        (settled),
    .pclk_running   (pclk_running),
    .domain_running (txclk_running),
    .request        (write_tx_enable),
    .value          (tx_enable),
    .ack            (txclk_cfg_ack),
    .reload         (txclk_cfg_reload),
    .held           (txclk_cfg_data),
    .toggle         (txclk_cfg_toggle),
    .start          ()
  );

  top_config_sender #(.WIDTH(28), .RESET_VALUE(28'h000000f)) u_sender_lane_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .settled        (settled),
    .pclk_running   (pclk_running),
    .domain_running (smp_running[0]),
    .request        (write_lane_cfg[0] | write_lane_stat[0]),
    .value          ({lane_clear[0], lane_offset_2[0], lane_offset_1[0], 3'b000, lane_adapt[0]}),
    .ack            (lane_cfg_ack[0]),
    .reload         (lane_cfg_reload[0]),
    .held           (lane_cfg_data[27:0]),
    .toggle         (lane_cfg_toggle[0]),
    .start          (lane_start[0])
  );

  top_config_sender #(.WIDTH(28), .RESET_VALUE(28'h000000f)) u_sender_lane_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .settled        (settled),
    .pclk_running   (pclk_running),
    .domain_running (smp_running[1]),
    .request        (write_lane_cfg[1] | write_lane_stat[1]),
    .value          ({lane_clear[1], lane_offset_2[1], lane_offset_1[1], 3'b000, lane_adapt[1]}),
    .ack            (lane_cfg_ack[1]),
    .reload         (lane_cfg_reload[1]),
    .held           (lane_cfg_data[55:28]),
    .toggle         (lane_cfg_toggle[1]),
    .start          (lane_start[1])
  );

  top_config_sender #(.WIDTH(28), .RESET_VALUE(28'h000000f)) u_sender_lane_c (
    .clk            (clk),
    .rst_n          (rst_n),
    .settled        (settled),
    .pclk_running   (pclk_running),
    .domain_running (smp_running[2]),
    .request        (write_lane_cfg[2] | write_lane_stat[2]),
    .value          ({lane_clear[2], lane_offset_2[2], lane_offset_1[2], 3'b000, lane_adapt[2]}),
    .ack            (lane_cfg_ack[2]),
    .reload         (lane_cfg_reload[2]),
    .held           (lane_cfg_data[83:56]),
    .toggle         (lane_cfg_toggle[2]),
    .start          (lane_start[2])
  );

  top_config_sender #(.WIDTH(28), .RESET_VALUE(28'h000000f)) u_sender_lane_d (
    .clk            (clk),
    .rst_n          (rst_n),
    .settled        (settled),
    .pclk_running   (pclk_running),
    .domain_running (smp_running[3]),
    .request        (write_lane_cfg[3] | write_lane_stat[3]),
    .value          ({lane_clear[3], lane_offset_2[3], lane_offset_1[3], 3'b000, lane_adapt[3]}),
    .ack            (lane_cfg_ack[3]),
    .reload         (lane_cfg_reload[3]),
    .held           (lane_cfg_data[111:84]),
    .toggle         (lane_cfg_toggle[3]),
    .start          (lane_start[3])
  );

endmodule
