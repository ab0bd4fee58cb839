module rb_arbiter #(
  parameter int MASTERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // masters
  input  logic        master_req   [MASTERS],
  input  logic        master_we    [MASTERS],
  input  logic [23:0] master_addr  [MASTERS],
  input  logic [31:0] master_wdata [MASTERS],
  output logic        master_ack   [MASTERS],
  output logic [31:0] master_rdata,
  output logic [1:0]  master_status,

  // slave
  output logic        rb_req,
  output logic        rb_we,
  output logic [23:0] rb_addr,
  output logic [31:0] rb_wdata,
  input  logic        rb_ack,
  input  logic [31:0] rb_rdata,
  input  logic [1:0]  rb_status
);

  localparam int INDEX_BITS = MASTERS > 1 ? $clog2(MASTERS) : 1;

  // A request pulse is held until its master is granted, because a master may ask while
  // the other one owns the bus. Grants rotate, so neither master can starve the other.
  logic [MASTERS-1:0] pending;
  logic               held_we    [MASTERS];
  logic [23:0]        held_addr  [MASTERS];
  logic [31:0]        held_wdata [MASTERS];

  logic                  busy;
  logic [INDEX_BITS-1:0] owner;
  logic                  found;
  logic [INDEX_BITS-1:0] winner;

  always_comb begin
    found  = 1'b0;
    winner = owner;
    for (int step = 1; step <= MASTERS; step++) begin
      logic [INDEX_BITS-1:0] candidate;
      candidate = INDEX_BITS'((int'(owner) + step) % MASTERS);
      if (!found && pending[candidate]) begin
        found  = 1'b1;
        winner = candidate;
      end
    end
  end

  always_ff @(posedge clk)
    for (int m = 0; m < MASTERS; m++)
      if (master_req[m]) begin
        held_we[m]    <= master_we[m];
        held_addr[m]  <= master_addr[m];
        held_wdata[m] <= master_wdata[m];
      end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending      <= '0;
      busy         <= 1'b0;
      owner        <= '0;
      master_ack   <= '{default: 1'b0};
      master_rdata <= '0;
      master_status <= '0;
      rb_req       <= 1'b0;
      rb_we        <= 1'b0;
      rb_addr      <= '0;
      rb_wdata     <= '0;
    end else begin
      rb_req     <= 1'b0;
      master_ack <= '{default: 1'b0};

      for (int m = 0; m < MASTERS; m++)
        if (master_req[m]) pending[m] <= 1'b1;

      if (!busy && found) begin
        pending[winner] <= 1'b0;
        busy     <= 1'b1;
        owner    <= winner;
        rb_req   <= 1'b1;
        rb_we    <= held_we[winner];
        rb_addr  <= held_addr[winner];
        rb_wdata <= held_wdata[winner];
      end

      if (busy && rb_ack) begin
        busy              <= 1'b0;
        master_ack[owner] <= 1'b1;
        master_rdata      <= rb_rdata;
        master_status     <= rb_status;
      end
    end

`ifndef SYNTHESIS
  always @(posedge clk or negedge rst_n)
    if (rst_n) begin
      for (int m = 0; m < MASTERS; m++)
        if (master_req[m] && (pending[m] || (busy && int'(owner) == m)))
          $fatal(1, "%m: master %0d asked again before its answer", m);
      if (rb_ack && !busy)
        $fatal(1, "%m: answer without a request");
    end
`endif

endmodule
