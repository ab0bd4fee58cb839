module phy_model #(
  parameter real PPM = 80.0,
  parameter real DRIFT_PPM = 30.0,
  parameter real DRIFT_PERIOD_NS = 400.0e3,
  parameter real TX_DELAY_NS = 2.0,
  parameter logic [4:0] PHY_ADDRESS = 5'd1,
  parameter bit HOLD_IN_RESET = 1'b1
) (
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  logic       rgmii_txc,
  input  logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_txd,
  input  logic       mdc,
  inout  wire        mdio,
  input  logic       phy_rst_n
);

  import host_net_pkg::*;

  // receive side, device view
  int rx_frames = 0;
  bit rx_enable = 1'b1;

  // transmit side checks
  int tx_frames = 0;
  int tx_fcs_errors = 0;
  int tx_preamble_errors = 0;
  int tx_gap_errors = 0;
  int tx_short_frames = 0;
  int tx_error_frames = 0;
  int tx_min_gap = 1 << 30;
  longint tx_bytes = 0;
  realtime tx_first_start = 0;
  realtime tx_last_end = 0;

  // management
  logic [15:0] mdio_registers [32];
  int mdio_reads = 0;
  int mdio_writes = 0;
  int mdio_errors = 0;
  logic [4:0] mdio_last_register;
  logic [15:0] mdio_last_data;
  realtime mdc_min_half = 1.0e9;

  bit quiet = 1'b0;

  function automatic void note(input string what);
    if (!quiet) $display("FAIL %0t phy model: %s", $time, what);
  endfunction

  // receive clock with offset and drift
  // data changes a quarter period before each clock edge, as the phy's internal delay places it
  real period_ns;
  real ppm = PPM;
  initial begin
    real phase;
    real ppm_now;
    rgmii_rxc = 1'b0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = 4'h0;
    #(3.1);
    forever begin
      phase = ($realtime / DRIFT_PERIOD_NS) - $floor($realtime / DRIFT_PERIOD_NS);
      ppm_now = ppm + DRIFT_PPM * (phase < 0.5 ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase);
      period_ns = 8.0 / (1.0 + ppm_now * 1.0e-6);
      rx_edge();
    end
  end

  logic [7:0] rx_byte = 8'h00;
  logic rx_dv = 1'b0;
  logic rx_er = 1'b0;
  event rx_cycle;

  task automatic rx_edge();
    rgmii_rx_ctl = rx_dv;
    rgmii_rxd = rx_byte[3:0];
    #(period_ns / 4.0);
    rgmii_rxc = 1'b1;
    #(period_ns / 4.0);
    rgmii_rx_ctl = rx_dv ^ rx_er;
    rgmii_rxd = rx_byte[7:4];
    #(period_ns / 4.0);
    rgmii_rxc = 1'b0;
    ->rx_cycle;
    #(period_ns / 4.0);
  endtask

  task automatic rx_put(input logic [7:0] value, input logic valid, input logic error);
    @(rx_cycle);
    rx_byte = value;
    rx_dv = valid;
    rx_er = error;
  endtask

  initial begin
    forever begin
      @(rx_cycle);
      if (to_device.size() > 0 && rx_enable && !(HOLD_IN_RESET && phy_rst_n !== 1'b1)) begin
        automatic net_frame frame = to_device.pop_front();
        automatic bytes_t line;
        automatic int unsigned crc;
        automatic int length;
        length = frame.data.size();
        if (frame.cut_to > 0 && frame.cut_to < length) length = frame.cut_to;
        for (int i = 0; i < length; i++) line.push_back(frame.data[i]);
        crc = crc32(line, 0, length);
        if (frame.bad_fcs) crc ^= 32'h0000_0100;
        for (int i = 0; i < 4; i++) line.push_back(byte'(crc >> (8 * i)));
        frame.start_time = $realtime;
        for (int i = 0; i < 7; i++) rx_put(8'h55, 1'b1, 1'b0);
        rx_put(8'hD5, 1'b1, 1'b0);
        foreach (line[i]) rx_put(line[i], 1'b1, i == frame.error_at);
        rx_put(8'h00, 1'b0, 1'b0);
        frame.end_time = $realtime;
        rx_frames++;
        for (int i = 2; i < frame.gap_bytes; i++) @(rx_cycle);
      end
    end
  end

  // transmit side, sampled after the phy's internal delay
  logic [3:0] tx_low;
  logic tx_en;
  bit in_frame = 1'b0;
  bit tx_errored = 1'b0;
  bytes_t tx_wire;
  int idle_bytes = 1 << 20;
  realtime frame_start;

  always @(posedge rgmii_txc) begin
    #(TX_DELAY_NS);
    tx_low = rgmii_txd;
    tx_en = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    logic [7:0] value;
    logic error;
    #(TX_DELAY_NS);
    value = {rgmii_txd, tx_low};
    error = tx_en ^ rgmii_tx_ctl;
    if (tx_en) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        tx_wire.delete();
        frame_start = $realtime;
        if (tx_frames > 0 && idle_bytes < 12) begin
          tx_gap_errors++;
          note($sformatf("gap of %0d bytes before a frame", idle_bytes));
        end
        if (tx_frames > 0 && idle_bytes < tx_min_gap) tx_min_gap = idle_bytes;
      end
      if (error) tx_errored = 1'b1;
      tx_wire.push_back(value);
    end else if (in_frame) begin
      in_frame = 1'b0;
      idle_bytes = 1;
      tx_finish();
    end else if (idle_bytes < (1 << 20)) begin
      idle_bytes++;
    end
  end

  // a receiver drops a frame that carried TX_ER, whatever its FCS
  task automatic tx_finish();
    net_frame frame;
    int start;
    int length;
    tx_frames++;
    if (tx_errored) begin
      tx_errored = 1'b0;
      tx_error_frames++;
      if (!quiet) $display("%0t phy model: frame sent with TX_ER, dropped", $time);
      return;
    end
    start = 0;
    while (start < 7 && start < tx_wire.size() && tx_wire[start] == 8'h55) start++;
    if (start != 7 || tx_wire.size() < 8 || tx_wire[7] != 8'hD5) begin
      tx_preamble_errors++;
      note("preamble or sfd");
      return;
    end
    length = tx_wire.size() - 8;
    if (length < 64) begin
      tx_short_frames++;
      note($sformatf("frame of %0d bytes with fcs", length));
      return;
    end
    if (crc32(tx_wire, 8, length - 4) != {tx_wire[8 + length - 1], tx_wire[8 + length - 2],
                                          tx_wire[8 + length - 3], tx_wire[8 + length - 4]}) begin
      tx_fcs_errors++;
      note("fcs");
      return;
    end
    frame = new();
    for (int i = 8; i < 8 + length - 4; i++) frame.data.push_back(tx_wire[i]);
    frame.start_time = frame_start;
    frame.end_time = $realtime;
    if (tx_bytes == 0) tx_first_start = frame_start;
    tx_bytes += length + 8;
    tx_last_end = $realtime;
    from_device.push_back(frame);
  endtask

  // management slave, clause 22 frames sampled on the rising mdc edge
  logic mdio_drive = 1'b0;
  logic mdio_value = 1'b0;
  assign mdio = mdio_drive ? mdio_value : 1'bz;

  initial begin
    foreach (mdio_registers[i]) mdio_registers[i] = 16'h0000;
    mdio_registers[0] = 16'h1140;
    mdio_registers[1] = 16'h796D;
    mdio_registers[2] = 16'h0052;
    mdio_registers[3] = 16'h5453;
  end

  realtime mdc_edge = 0;
  always @(mdc) begin
    if (mdc_edge > 0 && $realtime - mdc_edge < mdc_min_half) mdc_min_half = $realtime - mdc_edge;
    mdc_edge = $realtime;
  end

  int ones = 0;
  int position = -1;
  logic [13:0] command;
  logic [15:0] write_data;
  logic [15:0] read_data;

  always @(posedge mdc) begin
    logic sample;
    sample = (mdio === 1'b0) ? 1'b0 : 1'b1;
    if (position < 0) begin
      if (sample) ones++;
      else if (ones >= 32) position = 0;
      else ones = 0;
    end else begin
      position++;
      // st second bit, op, phy address, register address
      if (position == 1 && !sample) begin
        mdio_errors++;
        note("mdio start");
        position = -1;
      end
      if (position >= 2 && position <= 13) command[13 - position] = sample;
      if (position == 13 && command[11:10] == 2'b10 && command[9:5] == PHY_ADDRESS) begin
        read_data = mdio_registers[command[4:0]];
        mdio_reads++;
        fork
          mdio_read_out();
        join_none
      end
      if (position >= 16 && position <= 31) write_data[31 - position] = sample;
      if (position == 31) begin
        if (command[11:10] == 2'b01 && command[9:5] == PHY_ADDRESS) begin
          mdio_registers[command[4:0]] = write_data;
          mdio_last_register = command[4:0];
          mdio_last_data = write_data;
          mdio_writes++;
        end else if (command[11:10] != 2'b10 && command[11:10] != 2'b01) begin
          mdio_errors++;
          note($sformatf("mdio op %b", command[11:10]));
        end
        position = -1;
        ones = 0;
      end
    end
  end

  // first turnaround bit released, second driven low, then 16 data bits
  task automatic mdio_read_out();
    @(posedge mdc);
    #(10);
    mdio_drive = 1'b1;
    mdio_value = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      @(posedge mdc);
      #(10);
      mdio_value = read_data[i];
    end
    @(posedge mdc);
    #(10);
    mdio_drive = 1'b0;
  endtask

endmodule
