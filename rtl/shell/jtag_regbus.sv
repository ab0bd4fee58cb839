module jtag_regbus (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl_n,
  output logic        rb_req,
  output logic        rb_we,
  output logic [23:0] rb_addr,
  output logic [31:0] rb_wdata,
  input  logic        rb_ack,
  input  logic [31:0] rb_rdata,
  input  logic [1:0]  rb_status
);

  localparam int REQUEST_BITS = 57;

  // tap
  logic jtck, jtdi, jshift, jupdate, jrstn, jce1, jce2;
  logic unused_rti1, unused_rti2;
  logic tdo_bit;

  // The TAP pins are dedicated and reach the primitive without fabric routing.
  /* verilator lint_off PINCONNECTEMPTY */
  JTAGG #(.ER1("ENABLED"), .ER2("ENABLED")) u_jtagg (
    .TCK(), .TMS(), .TDI(), .TDO(),
    .JTDO1(tdo_bit), .JTDO2(tdo_bit),
    .JTDI(jtdi), .JTCK(jtck), .JRTI1(unused_rti1), .JRTI2(unused_rti2),
    .JSHIFT(jshift), .JUPDATE(jupdate), .JRSTN(jrstn), .JCE1(jce1), .JCE2(jce2)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // jtck side reset
  // The handshake toggles of both sides are reset together by the control reset, otherwise
  // a stale toggle would replay the last request. A test-logic reset clears only the scan.
  logic jtck_rst_n;

  reset_sync u_jtck_reset (.clk(!jtck), .arst_n(rst_ctrl_n), .rst_n(jtck_rst_n));

  // scan register
  // Everything here runs on the falling edge of jtck, half a period away from the TAP state
  // changes and from JTDI, which the TAP registers on the rising edge. A bit shifted by the
  // TAP at a rising edge is therefore taken at the following falling edge, one state later.
  logic [REQUEST_BITS-1:0] scan;
  logic [5:0] scan_bits;
  logic shifting, er1_scan, armed, refused;

  logic        req_toggle, ack_at_jtck, done;
  logic        held_we;
  logic [23:0] held_addr;
  logic [31:0] held_wdata;

  logic [31:0] response_data;
  logic [1:0]  response_status;
  logic        ack_toggle;

  assign done = ack_at_jtck == req_toggle;

  // The TAP samples JTDO on the same falling edge at which the scan shifts, so it is given
  // the bit that the shift is about to bring to the bottom.
  assign tdo_bit = shifting ? scan[1] : scan[0];

  always_ff @(negedge jtck)
    if (!jrstn) begin
      shifting  <= 1'b0;
      er1_scan  <= 1'b0;
      armed     <= 1'b0;
      scan_bits <= '0;
    end else begin
      shifting <= jshift && (jce1 || jce2);

      if ((jce1 || jce2) && !jshift) begin
        scan      <= REQUEST_BITS'({response_status, refused, done, response_status != 2'd0, response_data});
        scan_bits <= '0;
        er1_scan  <= jce1;
        armed     <= 1'b1;
      end else if (shifting) begin
        scan <= {jtdi, scan[REQUEST_BITS-1:1]};
        if (scan_bits != '1) scan_bits <= scan_bits + 1'b1;
      end

      if (jupdate) armed <= 1'b0;
    end

  // request launch
  // An ER1 update of the wrong length, or one while the previous request is unanswered, is
  // refused and leaves the held request as it was.
  logic update, launch;

  assign update = jupdate && armed && er1_scan;
  assign launch = update && scan_bits == 6'(REQUEST_BITS) && done;

  always_ff @(negedge jtck or negedge jtck_rst_n)
    if (!jtck_rst_n) begin
      req_toggle <= 1'b0;
      refused    <= 1'b0;
    end else if (update) begin
      req_toggle <= req_toggle ^ launch;
      refused    <= !launch;
    end

  always_ff @(negedge jtck)
    if (launch) {held_we, held_addr, held_wdata} <= scan;

  sync_bit u_ack (.clk(!jtck), .rst_n(jtck_rst_n), .d(ack_toggle), .q(ack_at_jtck));

  // control side
  // held_* are stable from the request toggle until the acknowledge, and response_* from the
  // acknowledge until the next request, so neither bus needs a synchronizer.
  logic req_at_ctrl, req_seen, waiting;

  sync_bit u_req (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(req_toggle), .q(req_at_ctrl));

  // a request lost in a control reset reads back as an error
  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      req_seen      <= 1'b0;
      ack_toggle    <= 1'b0;
      waiting       <= 1'b0;
      rb_req        <= 1'b0;
      rb_we         <= 1'b0;
      rb_addr       <= '0;
      rb_wdata      <= '0;
      response_data <= '0;
      response_status <= 2'd3;
    end else begin
      rb_req <= 1'b0;

      if (!waiting && req_at_ctrl != req_seen) begin
        req_seen <= req_at_ctrl;
        rb_req   <= 1'b1;
        rb_we    <= held_we;
        rb_addr  <= held_addr;
        rb_wdata <= held_wdata;
        waiting  <= 1'b1;
      end

      if (waiting && rb_ack) begin
        response_data <= rb_rdata;
        response_status <= rb_status;
        ack_toggle    <= req_seen;
        waiting       <= 1'b0;
      end
    end

  wire unused = &{unused_rti1, unused_rti2};

endmodule
