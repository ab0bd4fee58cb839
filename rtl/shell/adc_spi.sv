module adc_spi (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl_n,

  // sequencer
  input  logic        seq_start,
  input  logic [23:0] seq_frame,
  output logic        seq_done,

  // register bus
  input  logic        reg_start,
  input  logic [23:0] reg_frame,
  output logic        reg_busy,
  output logic [7:0]  read_data,

  output logic        sclk,
  output logic        cs_n,
  output logic        sdio_out,
  output logic        sdio_drive,
  input  logic        sdio_in
);

  // A frame is a 16-bit instruction and one data byte, most significant bit first. Bit 23
  // set makes it a read. SDIO is then released on the falling SCLK edge that ends the
  // instruction, where the adc starts driving. Each bit takes eight clk_ctrl cycles, so
  // SCLK runs at 7.8 MHz.
  logic [23:0] shift;
  logic [4:0]  bit_count;
  logic [2:0]  phase;
  logic        active, reading, host_frame;

  // One frame of each side can wait while the other side's frame is sent. The sequencer
  // goes first when both are ready, and each side only sees the end of its own frame.
  logic        seq_waiting, reg_waiting;
  logic [23:0] seq_waiting_frame, reg_waiting_frame;
  logic        seq_ready, reg_ready;
  logic [23:0] seq_next, reg_next, next_frame;

  assign seq_ready  = seq_start || seq_waiting;
  assign reg_ready  = reg_start || reg_waiting;
  assign seq_next   = seq_waiting ? seq_waiting_frame : seq_frame;
  assign reg_next   = reg_waiting ? reg_waiting_frame : reg_frame;
  assign next_frame = seq_ready ? seq_next : reg_next;

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      active            <= 1'b0;
      host_frame        <= 1'b0;
      seq_waiting       <= 1'b0;
      reg_waiting       <= 1'b0;
      seq_waiting_frame <= '0;
      reg_waiting_frame <= '0;
      seq_done          <= 1'b0;
      reg_busy          <= 1'b0;
      shift             <= '0;
      bit_count         <= '0;
      phase             <= '0;
      reading           <= 1'b0;
      read_data         <= '0;
      sclk              <= 1'b0;
      cs_n              <= 1'b1;
      sdio_out          <= 1'b0;
      sdio_drive        <= 1'b0;
    end else begin
      seq_done <= 1'b0;

      // requests
      if (seq_start) seq_waiting_frame <= seq_frame;
      if (reg_start) reg_waiting_frame <= reg_frame;
      if (seq_start && active) seq_waiting <= 1'b1;
      if (reg_start && (active || seq_ready)) reg_waiting <= 1'b1;

      // frame start
      if (!active) begin
        if (seq_ready || reg_ready) begin
          shift      <= next_frame;
          reading    <= next_frame[23];
          host_frame <= !seq_ready;
          active     <= 1'b1;
          bit_count  <= 5'd23;
          phase      <= '0;
          cs_n       <= 1'b0;
        end
        if (seq_ready) seq_waiting <= 1'b0;
        else if (reg_ready) reg_waiting <= 1'b0;
      end else begin
        // Read bits enter the emptied low end of the shift register, so read_data changes
        // only when a host frame has ended.
        phase <= phase + 1'b1;
        unique case (phase)
          3'd0: begin
            sdio_out   <= shift[23];
            sdio_drive <= !(reading && bit_count < 5'd8);
          end
          3'd4: begin
            sclk <= 1'b1;
            if (reading && bit_count < 5'd8) shift[0] <= sdio_in;
          end
          3'd7: begin
            sclk  <= 1'b0;
            shift <= {shift[22:0], 1'b0};
            if (reading && bit_count == 5'd8) sdio_drive <= 1'b0;
            if (bit_count == '0) begin
              active     <= 1'b0;
              cs_n       <= 1'b1;
              sdio_drive <= 1'b0;
              if (!host_frame) seq_done <= 1'b1;
              if (host_frame) reg_busy <= 1'b0;
              if (host_frame && reading) read_data <= shift[7:0];
            end else begin
              bit_count <= bit_count - 1'b1;
            end
          end
          default: ;
        endcase
      end

      if (reg_start) reg_busy <= 1'b1;
    end

endmodule
