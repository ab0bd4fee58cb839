module rb_test_port (
  input  logic        clk,
  input  logic        rst_n,
  output logic        rb_req,
  output logic        rb_we,
  output logic [23:0] rb_addr,
  output logic [31:0] rb_wdata,
  input  logic        rb_ack,
  input  logic [31:0] rb_rdata,
  input  logic [1:0]  rb_status
);

`ifdef SYNTHESIS

  assign rb_req   = 1'b0;
  assign rb_we    = 1'b0;
  assign rb_addr  = '0;
  assign rb_wdata = '0;

  wire unused = &{clk, rst_n, rb_ack, rb_rdata, rb_status};

`else

  localparam int TIMEOUT = 100000;

  initial begin
    rb_req   = 1'b0;
    rb_we    = 1'b0;
    rb_addr  = '0;
    rb_wdata = '0;
  end

  // Requests are driven and answers sampled on falling edges, so the tasks never race the
  // bus registers.
  task automatic transfer(input logic write, input logic [23:0] addr, input logic [31:0] data,
                          output logic [31:0] answer, output bit err);
    int cycles = 0;
    while (!rst_n) @(negedge clk);
    @(negedge clk);
    rb_req   <= 1'b1;
    rb_we    <= write;
    rb_addr  <= addr;
    rb_wdata <= data;
    @(negedge clk);
    rb_req <= 1'b0;
    while (!rb_ack) begin
      @(negedge clk);
      if (++cycles == TIMEOUT) begin
        $error("%m: no answer to %s of %06x", write ? "write" : "read", addr);
        answer = '0;
        err = 1'b1;
        return;
      end
    end
    answer = rb_rdata;
    err = rb_status != 2'd0;
  endtask

  task automatic rb_write(input logic [23:0] addr, input logic [31:0] data, output bit err);
    logic [31:0] unused_answer;
    transfer(1'b1, addr, data, unused_answer, err);
  endtask

  task automatic rb_read(input logic [23:0] addr, output logic [31:0] data, output bit err);
    transfer(1'b0, addr, '0, data, err);
  endtask

`endif

endmodule
