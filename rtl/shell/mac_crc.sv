// ethernet crc-32, reflected, one byte taken least significant bit first
module mac_crc (
  input  logic [31:0] crc_in,
  input  logic [7:0]  data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLY = 32'hEDB8_8320;

  always_comb begin
    crc_out = crc_in;
    for (int i = 0; i < 8; i++)
      crc_out = (crc_out >> 1) ^ ((crc_out[0] ^ data[i]) ? POLY : 32'd0);
  end

endmodule
