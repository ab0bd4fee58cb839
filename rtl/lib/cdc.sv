module sync_bit #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  (* async_reg = "true" *) logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stages <= {2{RESET_VALUE}};
    else        stages <= {stages[0], d};

  assign q = stages[1];

endmodule

// asserted at once, released on the second clock edge after arst_n rises
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  sync_bit u_sync (.clk, .rst_n(arst_n), .d(1'b1), .q(rst_n));

endmodule

// One more flip-flop on a domain reset, for logic placed far from the domain's reset inverter,
// released a cycle later. Its output is the active-high level that the flip-flops' LSR takes,
// so their reset leaves this flip-flop through no LUT. The keep stops Yosys from merging the
// copies of several units into one.
module reset_stage (
  input  logic clk,
  input  logic rst_n,
  output logic local_rst_n
);

  logic held;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) held <= 1'b1;
    else        held <= 1'b0;

  assign local_rst_n = !held;

endmodule

// both sides must be reset together, otherwise one spurious pulse can appear
module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic src_toggle, dst_toggle, dst_seen;

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n)     src_toggle <= 1'b0;
    else if (src_pulse) src_toggle <= ~src_toggle;

  sync_bit u_sync (.clk(dst_clk), .rst_n(dst_rst_n), .d(src_toggle), .q(dst_toggle));

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) dst_seen <= 1'b0;
    else            dst_seen <= dst_toggle;

  assign dst_pulse = dst_toggle ^ dst_seen;

endmodule

module cdc_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16,
  parameter bit LAUNCH_NEGEDGE = 1'b0,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  output logic [AW:0]      rd_count
);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] value;
    for (int i = 0; i <= AW; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // whole-fifo reset
  // A reset of either side resets both. The AND of two released-low resets can only
  // glitch towards release, and reset_sync absorbs such a glitch.
  logic wr_side_n, rd_side_n;
  reset_sync u_wr_reset (.clk(wr_clk), .arst_n(wr_rst_n & rd_rst_n), .rst_n(wr_side_n));
  reset_sync u_rd_reset (.clk(rd_clk), .arst_n(wr_rst_n & rd_rst_n), .rst_n(rd_side_n));

  logic rd_live, rd_live_at_wr;

  always_ff @(posedge rd_clk or negedge rd_side_n)
    if (!rd_side_n) rd_live <= 1'b0;
    else            rd_live <= 1'b1;

  sync_bit u_live (.clk(wr_clk), .rst_n(wr_side_n), .d(rd_live), .q(rd_live_at_wr));

  // storage
  logic [WIDTH-1:0] mem [DEPTH];
  logic [AW:0] wr_bin, wr_gray, wr_gray_launch, rd_bin, rd_gray;
  logic [AW:0] rd_gray_at_wr, wr_gray_at_rd;

  always_ff @(posedge wr_clk)
    if (wr_en && wr_ready) mem[wr_bin[AW-1:0]] <= wr_data;

  assign rd_data = mem[rd_bin[AW-1:0]];

  // write side
  assign wr_ready = rd_live_at_wr &&
                    (wr_gray != {~rd_gray_at_wr[AW:AW-1], rd_gray_at_wr[AW-2:0]});

  always_ff @(posedge wr_clk or negedge wr_side_n)
    if (!wr_side_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_en && wr_ready) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end

  // The pointer can be launched half a write cycle late so that a read clock locked
  // near the write clock's rising edge samples it far from its transition.
  // Its reset is released on the falling edge too, to avoid a half-cycle recovery path.
  if (LAUNCH_NEGEDGE) begin : g_negedge
    logic launch_n;

    reset_sync u_launch_reset (.clk(!wr_clk), .arst_n(wr_rst_n & rd_rst_n), .rst_n(launch_n));

    always_ff @(negedge wr_clk or negedge launch_n)
      if (!launch_n) wr_gray_launch <= '0;
      else           wr_gray_launch <= wr_gray;
  end else begin : g_posedge
    assign wr_gray_launch = wr_gray;
  end

  // read side
  always_ff @(posedge rd_clk or negedge rd_side_n)
    if (!rd_side_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en && rd_valid) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end

  assign rd_count = from_gray(wr_gray_at_rd) - rd_bin;
  assign rd_valid = rd_count != '0;

  // pointer synchronizers
  for (genvar i = 0; i <= AW; i++) begin : g_sync
    sync_bit u_wr_to_rd (.clk(rd_clk), .rst_n(rd_side_n), .d(wr_gray_launch[i]), .q(wr_gray_at_rd[i]));
    sync_bit u_rd_to_wr (.clk(wr_clk), .rst_n(wr_side_n), .d(rd_gray[i]),        .q(rd_gray_at_wr[i]));
  end

endmodule

// The source sends a request only while not busy. A request meets an error at once
// when the target is in reset.
module cdc_handshake #(
  parameter int WDATA   = 32,
  parameter int RDATA   = 32,
  parameter int TIMEOUT = 255
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             dst_in_reset,
  input  logic             src_req,
  input  logic [WDATA-1:0] src_wdata,
  output logic             src_busy,
  output logic             src_done,
  output logic             src_err,
  output logic [RDATA-1:0] src_rdata,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_req,
  output logic [WDATA-1:0] dst_wdata,
  input  logic [RDATA-1:0] dst_rdata
);

  logic req_toggle, ack_toggle, ack_at_src, req_at_dst, req_seen;
  logic pending, stale;
  logic [$clog2(TIMEOUT+1)-1:0] timer;
  logic [WDATA-1:0] wdata_hold;
  logic [RDATA-1:0] rdata_hold;

  // source side
  sync_bit u_ack (.clk(src_clk), .rst_n(src_rst_n), .d(ack_toggle), .q(ack_at_src));

  assign src_busy  = pending;
  assign src_rdata = rdata_hold;

  // A request that timed out leaves the bridge stale until its late answer arrives or the
  // target is reset, so a late answer is never taken for the next request.
  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) begin
      req_toggle <= 1'b0;
      pending    <= 1'b0;
      stale      <= 1'b0;
      timer      <= '0;
      wdata_hold <= '0;
      src_done   <= 1'b0;
      src_err    <= 1'b0;
    end else begin
      src_done <= 1'b0;
      src_err  <= 1'b0;

      if (dst_in_reset) begin
        req_toggle <= 1'b0;
        stale      <= 1'b0;
        pending    <= 1'b0;
        if (pending || src_req) begin
          src_done <= 1'b1;
          src_err  <= 1'b1;
        end
      end else if (pending) begin
        timer <= timer + 1'b1;
        if (ack_at_src == req_toggle) begin
          pending  <= 1'b0;
          src_done <= 1'b1;
        end else if (timer == $bits(timer)'(TIMEOUT)) begin
          pending  <= 1'b0;
          stale    <= 1'b1;
          src_done <= 1'b1;
          src_err  <= 1'b1;
        end
      end else if (src_req) begin
        if (stale) begin
          src_done <= 1'b1;
          src_err  <= 1'b1;
        end else begin
          req_toggle <= ~req_toggle;
          wdata_hold <= src_wdata;
          pending    <= 1'b1;
          timer      <= '0;
        end
      end

      if (stale && ack_at_src == req_toggle) stale <= 1'b0;
    end

  // target side
  sync_bit u_req (.clk(dst_clk), .rst_n(dst_rst_n), .d(req_toggle), .q(req_at_dst));

  assign dst_req   = req_at_dst ^ req_seen;
  assign dst_wdata = wdata_hold;

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) begin
      req_seen   <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (dst_req) begin
      req_seen   <= req_at_dst;
      ack_toggle <= req_at_dst;
    end

  always_ff @(posedge dst_clk)
    if (dst_req) rdata_hold <= dst_rdata;

endmodule
