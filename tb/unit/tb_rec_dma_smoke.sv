module tb_rec_dma_smoke #(
  parameter bit NARROW = 1'b0
);

  import tb_pkg::*;

  localparam int REGION_LOG2 = 10;
  localparam int CAPACITY = (1 << REGION_LOG2) - 8;
  localparam int MEM_WORDS = 4 << REGION_LOG2;

  logic clk_trig = 1'b0, clk_mem = 1'b0, clk_tx = 1'b0;
  always #8    clk_trig = ~clk_trig;
  always #3.75 clk_mem  = ~clk_mem;
  always #4    clk_tx   = ~clk_tx;

  logic rst_rec_trig_n = 1'b0, rst_mem_n = 1'b0, rst_tx_n = 1'b0, rec_group_reset = 1'b0;

  logic        rec_valid = 1'b0;
  logic [1:0]  rec_kind = '0;
  logic [31:0] rec_data = '0;
  logic        rec_ready;

  logic        mem_cmd_valid, mem_cmd_ready, mem_cmd_write;
  logic [23:0] mem_cmd_addr;
  logic [8:0]  mem_cmd_len;
  logic        mem_wr_pop, mem_rd_valid, mem_ready;
  logic [31:0] mem_wr_data, mem_rd_data;

  logic [15:0] rec_frozen;
  logic        rec_close;
  logic        hist_rd_en;
  logic [3:0]  hist_rd_band;
  logic [11:0] hist_rd_ptr;
  logic [31:0] hist_rd_data;

  logic        reg_req = 1'b0, reg_we = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0, reg_rdata;
  logic [1:0]  reg_status;

  logic        rdo_start = 1'b0;
  logic [31:0] rdo_record = '0, rdo_first = '0, rdo_packets = '0;
  logic [31:0] rdo_context [9];

  logic        closed_valid;
  logic [31:0] closed_record;
  logic [3:0]  closed_band;
  logic [1:0]  closed_flags;
  logic [63:0] closed_ts;

  logic        rdo_valid, rdo_desc, rdo_pop;
  logic [31:0] rdo_data;
  logic [11:0] rdo_count;

  rec_dma #(.REGION_LOG2(REGION_LOG2)) dut (
    .clk_trig, .rst_rec_trig_n, .rec_valid, .rec_kind, .rec_data, .rec_ready,
    .clk_mem, .rst_mem_n, .rec_group_reset, .variant_narrow(NARROW),
    .mem_cmd_valid, .mem_cmd_ready, .mem_cmd_write, .mem_cmd_addr, .mem_cmd_len,
    .mem_wr_pop, .mem_wr_data, .mem_rd_valid, .mem_rd_data, .mem_ready,
    .rec_frozen, .rec_close, .hist_rd_en, .hist_rd_band, .hist_rd_ptr, .hist_rd_data,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_rdata, .reg_status,
    .rdo_start, .rdo_record, .rdo_first, .rdo_packets, .rdo_context,
    .closed_valid, .closed_record, .closed_band, .closed_flags, .closed_ts,
    .clk_tx, .rst_tx_n, .rdo_valid, .rdo_desc, .rdo_data, .rdo_count, .rdo_pop
  );

  // memory port model, in-order bursts with a fixed read latency
  logic [31:0] sdram [MEM_WORDS];
  logic        busy = 1'b0, busy_write = 1'b0;
  int          busy_addr = 0, busy_left = 0;
  logic [31:0] read_pipe [4];
  logic [3:0]  read_pipe_valid = '0;

  assign mem_ready     = rst_mem_n;
  assign mem_cmd_ready = rst_mem_n && !busy && ($urandom_range(3) != 0);
  assign mem_wr_pop    = busy && busy_write;
  assign mem_rd_valid  = read_pipe_valid[3];
  assign mem_rd_data   = read_pipe[3];

  always @(posedge clk_mem) begin
    read_pipe_valid <= {read_pipe_valid[2:0], 1'b0};
    read_pipe[1:3]  <= read_pipe[0:2];
    if (busy) begin
      if (busy_write) sdram[busy_addr % MEM_WORDS] <= mem_wr_data;
      else begin
        read_pipe[0]       <= sdram[busy_addr % MEM_WORDS];
        read_pipe_valid[0] <= 1'b1;
      end
      busy_addr <= busy_addr + 1;
      busy_left <= busy_left - 1;
      if (busy_left == 1) busy <= 1'b0;
    end else if (mem_cmd_valid && mem_cmd_ready) begin
      check(mem_cmd_len >= 1 && mem_cmd_len <= 256, "burst length 1 to 256");
      check(mem_cmd_addr[8:0] + mem_cmd_len <= 512, "burst inside one row");
      busy       <= 1'b1;
      busy_write <= mem_cmd_write;
      busy_addr  <= int'(mem_cmd_addr);
      busy_left  <= int'(mem_cmd_len);
    end
  end

  // history port, three cycles
  logic [31:0] hist_pipe [3];
  always @(posedge clk_mem) begin
    hist_pipe[0] <= {8'hB0, 4'(hist_rd_band), 8'd0, hist_rd_ptr};
    hist_pipe[1:2] <= hist_pipe[0:1];
  end
  assign hist_rd_data = hist_pipe[2];

  // packer model
  int sent_samples;
  int pause_at = -1;

  task automatic send(input logic [1:0] kind, input logic [31:0] word);
    @(negedge clk_trig);
    while (!rec_ready) @(negedge clk_trig);
    rec_valid <= 1'b1;
    rec_kind  <= kind;
    rec_data  <= word;
    @(negedge clk_trig);
    rec_valid <= 1'b0;
  endtask

  function automatic logic [15:0] band_mask(input int band);
    return NARROW ? 16'(15 << band) : 16'(1 << band);
  endfunction

  function automatic logic [31:0] sample_word(input int record, input int index);
    return {8'(record), 24'(index)};
  endfunction

  task automatic send_record(input int record, input int band, input int pretrig, input int last,
                             input int samples, input bit with_end);
    send(2'd1, 32'(record));
    send(2'd1, {8'd3, 4'd0, 4'(band), band_mask(band)});
    send(2'd1, {4'd0, 12'(last), 3'd0, 13'(pretrig)});
    send(2'd1, 32'h0000_0012);
    send(2'd1, 32'(record * 1000));
    for (int i = 0; i < samples; i++) begin
      if (i == pause_at) repeat (64) @(negedge clk_trig);
      send(2'd0, sample_word(record, i));
    end
    sent_samples = samples;
    if (with_end) send(2'd2, {24'(samples), 8'd0});
  endtask

  // register access on clk_mem
  task automatic reg_access(input bit we, input logic [5:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic [1:0] status);
    @(negedge clk_mem);
    reg_req   <= 1'b1;
    reg_we    <= we;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    #0.1;
    rdata  = reg_rdata;
    status = reg_status;
    @(negedge clk_mem);
    reg_req <= 1'b0;
  endtask

  // closed events
  int          closed_count = 0;
  logic [31:0] last_closed_record;
  logic [1:0]  last_closed_flags;
  always @(posedge clk_mem)
    if (closed_valid) begin
      closed_count++;
      last_closed_record = closed_record;
      last_closed_flags  = closed_flags;
    end

  task automatic wait_closed(input int count, input string what);
    int guard = 0;
    while (closed_count < count && guard < 200000) begin
      @(posedge clk_mem);
      guard++;
    end
    check(closed_count >= count, {"record closed: ", what});
  endtask

  // readout drain
  logic [32:0] drained [$];
  assign rdo_pop = rdo_valid;
  always @(posedge clk_tx)
    if (rdo_valid && rdo_pop) drained.push_back({rdo_desc, rdo_data});

  // readout rate, from the request to the last readout fifo write
  int   request_cycle = 0, last_write_cycle = 0, cycle = 0, written = 0;
  always @(posedge clk_mem) begin
    cycle++;
    if (rdo_start) begin
      request_cycle = cycle;
      written = 0;
    end
    if (dut.out_wr_en) begin
      last_write_cycle = cycle;
      written++;
    end
  end

  task automatic request(input int record, input int first, input int packets);
    drained.delete();
    @(negedge clk_mem);
    rdo_record  <= 32'(record);
    rdo_first   <= 32'(first);
    rdo_packets <= 32'(packets);
    for (int i = 0; i < 9; i++) rdo_context[i] <= 32'hC000_0000 + 32'(i);
    rdo_start <= 1'b1;
    @(negedge clk_mem);
    rdo_start <= 1'b0;
    repeat (6000) @(posedge clk_mem);
  endtask

  // self-test of the checks, a wrong record number in the expected header must fail
  bit corrupt_expect = plusarg_int("corrupt_expect", 0) != 0;

  // expected readout word of a closed wide record
  function automatic logic [31:0] expected_word(input int record, input int band, input int pretrig,
                                               input int last, input int length, input int flags,
                                               input int w);
    if (w < 8) begin
      case (w)
        0: return {8'd1, 22'd0, 2'(flags)};
        1: return 32'(record) ^ (corrupt_expect ? 32'd1 : 32'd0);
        2: return 32'h0000_0012;
        3: return 32'(record * 1000);
        4: return {band_mask(band), 16'd0};
        5: return 32'(pretrig);
        6: return 32'(length);
        default: return {8'd0, 8'd3, 16'd0};
      endcase
    end
    if (NARROW) begin
      if (w < 8 + 4 * pretrig)
        return {8'hB0, 4'(band + (w - 8) % 4), 8'd0, 12'((last - pretrig + 1 + (w - 8) / 4) % 1024)};
      return sample_word(record, w - 8 - 4 * pretrig);
    end
    if (w < 8 + pretrig) return {8'hB0, 4'(band), 8'd0, 12'(last - pretrig + 1 + (w - 8))};
    return sample_word(record, w - 8 - pretrig);
  endfunction

  task automatic check_readout(input int record, input int band, input int pretrig, input int last,
                               input int length, input int flags, input int first, input int packets,
                               input string what);
    int total, position, index, words, mismatches;
    total = 8 + (NARROW ? 4 : 1) * pretrig + length;
    position = 0;
    index = first;
    mismatches = 0;
    while (position < drained.size()) begin
      if (position + 12 > drained.size()) begin
        mismatches++;
        break;
      end
      for (int i = 0; i < 12; i++) if (!drained[position + i][32]) mismatches++;
      for (int i = 0; i < 9; i++) if (drained[position + i][31:0] != 32'hC000_0000 + 32'(i)) mismatches++;
      if (drained[position + 9][31:0] != 32'(record)) mismatches++;
      if (drained[position + 10][31:0] != 32'(index)) mismatches++;
      words = int'(drained[position + 11][15:0]);
      if (drained[position + 11][23:16] != 0) mismatches++;
      if (words != ((total - 361 * index) > 361 ? 361 : total - 361 * index)) mismatches++;
      for (int i = 0; i < words; i++) begin
        if (position + 12 + i >= drained.size()) begin
          mismatches++;
          break;
        end
        if (drained[position + 12 + i] !=
            {1'b0, expected_word(record, band, pretrig, last, length, flags, 361 * index + i)}) begin
          if (mismatches == 0)
            $display("%s: packet %0d word %0d is %h, expected %h", what, index, i, drained[position + 12 + i],
                     expected_word(record, band, pretrig, last, length, flags, 361 * index + i));
          mismatches++;
        end
      end
      position += 12 + words;
      index++;
    end
    check(mismatches == 0, {what, ": readout words"});
    check(index == (packets == 0 ? (total + 360) / 361 : first + packets), {what, ": packet count"});
  endtask

  // every packet in the drained stream is whole, and the last one is for this record
  function automatic bit whole_packets(output int last_record);
    int position = 0;
    last_record = -1;
    while (position < drained.size()) begin
      if (position + 12 > drained.size()) return 0;
      for (int i = 0; i < 12; i++) if (!drained[position + i][32]) return 0;
      last_record = int'(drained[position + 9][31:0]);
      position += 12 + int'(drained[position + 11][15:0]);
      if (position > drained.size()) return 0;
    end
    return 1;
  endfunction

  function automatic int band_of(input int index);
    return NARROW ? 4 * index : index;
  endfunction

  logic [31:0] rdata;
  logic [1:0]  status;
  logic        close_before;
  logic [15:0] frozen_before;
  int          last_record;

  initial begin
    for (int i = 0; i < MEM_WORDS; i++) sdram[i] = '0;
    for (int i = 0; i < 9; i++) rdo_context[i] = '0;

    repeat (4) @(negedge clk_mem);
    rst_mem_n <= 1'b1;
    rst_tx_n  <= 1'b1;
    @(negedge clk_trig);
    rst_rec_trig_n <= 1'b1;
    repeat (20) @(negedge clk_trig);
    check(rec_ready, "record fifo ready after reset");

    // complete record
    // A gap after the words of the first burst, so the burst pops a fifo that holds nothing
    // beyond it, as a narrow record's group of four words often leaves it.
    close_before = rec_close;
    pause_at = 256;
    send_record(7, band_of(1), 20, 4000, 700, 1'b1);
    pause_at = -1;
    wait_closed(1, "complete");
    check(last_closed_record == 7 && last_closed_flags == 2'b00, "complete record closed without flags");
    check(rec_close != close_before, "close toggled");
    check(rec_frozen == band_mask(band_of(1)), "record bands frozen");
    for (int i = 0; i < 8; i++)
      check(sdram[i] == expected_word(7, band_of(1), 20, 4000, 700, 0, i), $sformatf("sdram header word %0d", i));
    begin
      int bad = 0;
      for (int i = 0; i < 700; i++) if (sdram[8 + i] != sample_word(7, i)) bad++;
      check(bad == 0, "sdram sample words");
    end
    reg_access(1'b0, 6'h04, 0, rdata, status);
    check(status == 0 && rdata[15:0] == band_mask(band_of(1)) && !rdata[16], "REC_STATUS after close");
    reg_access(1'b0, 6'h00, 0, rdata, status);
    check(status == 2, "REC_RELEASE read is refused");

    // readouts
    request(7, 0, 0);
    check_readout(7, band_of(1), 20, 4000, 700, 0, 0, 0, "whole record");
    request(7, 1, 1);
    check_readout(7, band_of(1), 20, 4000, 700, 0, 1, 1, "packet 1 alone");
    request(9, 0, 0);
    check(drained.size() == 12 && drained[11][31:0] == 32'h0005_0000 && drained[10][31:0] == 0,
          "missing record gives NO_RECORD");

    // region full
    send_record(8, band_of(2), 0, 0, CAPACITY + 40, 1'b1);
    wait_closed(2, "region full");
    check(last_closed_record == 8 && last_closed_flags == 2'b01, "full region closes as truncated");
    reg_access(1'b0, 6'h34, 0, rdata, status);
    check(rdata == CAPACITY, "length of a full region");

    // release
    reg_access(1'b1, 6'h00, 32'(band_mask(band_of(1))), rdata, status);
    check(status == 0, "release accepted");
    reg_access(1'b0, 6'h04, 0, rdata, status);
    check(rdata[15:0] == band_mask(band_of(2)), "first record released, second held");
    request(7, 0, 0);
    check(drained.size() == 12 && drained[11][23:16] == 8'd5, "released record is gone");

    // record group reset in mid-record
    send_record(10, band_of(3), 4, 100, 300, 1'b0);
    repeat (400) @(negedge clk_mem);
    reg_access(1'b0, 6'h04, 0, rdata, status);
    check(rdata[16], "record open before the group reset");
    reg_access(1'b1, 6'h00, 32'(band_mask(band_of(3))), rdata, status);
    reg_access(1'b0, 6'h04, 0, rdata, status);
    check(rdata[18] && rdata[band_of(3)], "release of an open record is refused");
    reg_access(1'b0, 6'h04, 0, rdata, status);
    check(rdata[18], "a refused release stays flagged until the next release");
    rst_rec_trig_n <= 1'b0;
    @(negedge clk_mem);
    rec_group_reset <= 1'b1;
    wait_closed(3, "cut by group reset");
    check(last_closed_record == 10 && last_closed_flags == 2'b11, "cut record is truncated with error");
    reg_access(1'b0, 6'h30, 0, rdata, status);
    check(rdata == 300, $sformatf("cut record keeps its length, %0d", rdata));
    reg_access(1'b0, 6'h04, 0, rdata, status);
    check(rdata[18] && !rdata[16], "the flag outlives the record it refused");
    repeat (10) @(negedge clk_mem);
    rec_group_reset <= 1'b0;
    @(negedge clk_trig);
    rst_rec_trig_n <= 1'b1;
    repeat (20) @(negedge clk_trig);
    check(rec_ready, "record fifo ready after the group reset");

    // next record starts clean
    reg_access(1'b1, 6'h00, 32'(band_mask(band_of(2)) | band_mask(band_of(3))), rdata, status);
    send_record(11, band_of(0), 3, 50, 40, 1'b1);
    wait_closed(4, "after group reset");
    check(last_closed_record == 11 && last_closed_flags == 2'b00, "record after the group reset is clean");
    request(11, 0, 0);
    check_readout(11, band_of(0), 3, 50, 40, 0, 0, 0, "record after the group reset");

    // memory reset in mid-record, with the record group held as the reset controller must
    send_record(12, band_of(1), 5, 200, 1000, 1'b0);
    repeat (400) @(negedge clk_mem);
    frozen_before = rec_frozen;
    close_before  = rec_close;
    rst_rec_trig_n  <= 1'b0;
    rst_mem_n       <= 1'b0;
    rec_group_reset <= 1'b1;
    repeat (8) @(negedge clk_mem);
    check(rec_frozen == frozen_before, "frozen flags kept through a memory reset");
    rst_mem_n <= 1'b1;
    wait_closed(5, "after memory reset");
    check(last_closed_record == 12 && last_closed_flags == 2'b11, "record cut by a memory reset is truncated with error");
    check(rec_close != close_before, "close toggled after the memory reset");
    reg_access(1'b0, 6'h34, 0, rdata, status);
    check(rdata == 1000, $sformatf("record cut by a memory reset keeps its length, %0d", rdata));
    rec_group_reset <= 1'b0;
    @(negedge clk_trig);
    rst_rec_trig_n <= 1'b1;
    repeat (20) @(negedge clk_trig);
    request(11, 0, 0);
    check_readout(11, band_of(0), 3, 50, 40, 0, 0, 0, "closed record after the memory reset");
    request(12, 0, 0);
    check_readout(12, band_of(1), 5, 200, 1000, 3, 0, 0, "cut record after the memory reset");
    $display("readout rate: %0d entries in %0d clk_mem cycles", written, last_write_cycle - request_cycle);

    // transmit reset in mid-readout
    request(12, 0, 0);
    drained.delete();
    @(negedge clk_mem);
    rdo_start <= 1'b1;
    @(negedge clk_mem);
    rdo_start <= 1'b0;
    repeat (200) @(negedge clk_mem);
    rst_tx_n <= 1'b0;
    repeat (10) @(negedge clk_tx);
    drained.delete();
    rst_tx_n <= 1'b1;
    repeat (6000) @(posedge clk_mem);
    check(whole_packets(last_record), "no part of a packet after a transmit reset");
    request(12, 2, 0);
    check_readout(12, band_of(1), 5, 200, 1000, 3, 2, 0, "readout after a transmit reset");

    // a new request replaces the one in progress after its packet
    drained.delete();
    @(negedge clk_mem);
    rdo_record  <= 32'd12;
    rdo_first   <= 32'd0;
    rdo_packets <= 32'd0;
    rdo_start   <= 1'b1;
    @(negedge clk_mem);
    rdo_start <= 1'b0;
    repeat (30) @(negedge clk_mem);
    rdo_record <= 32'd11;
    rdo_start  <= 1'b1;
    @(negedge clk_mem);
    rdo_start <= 1'b0;
    repeat (6000) @(posedge clk_mem);
    check(whole_packets(last_record) && last_record == 11 && drained.size() < 3 * 373,
          "a new request replaces the one in progress");

    // history that runs on into the second packet
    send_record(13, band_of(2), NARROW ? 100 : 500, 700, 60, 1'b1);
    wait_closed(6, "long history");
    request(13, 0, 0);
    check_readout(13, band_of(2), NARROW ? 100 : 500, 700, 60, 0, 0, 0, "history across packets");
    request(13, 1, 1);
    check_readout(13, band_of(2), NARROW ? 100 : 500, 700, 60, 0, 1, 1, "packet that starts in the history");

    // a record without a free region is dropped, and the close still toggles
    send_record(14, band_of(3), 0, 0, 20, 1'b1);
    wait_closed(7, "fourth region");
    frozen_before = rec_frozen;
    close_before  = rec_close;
    send_record(15, band_of(0), 0, 0, 300, 1'b1);
    repeat (400) @(negedge clk_mem);
    reg_access(1'b0, 6'h04, 0, rdata, status);
    check(rdata[31:24] == 8'd1 && !rdata[16], "record without a free region is counted as dropped");
    check(rec_close != close_before && closed_count == 7, "a dropped record toggles the close without an event");
    check(rec_frozen == frozen_before, "a dropped record freezes no band");
    request(15, 0, 0);
    check(drained.size() == 12 && drained[11][23:16] == 8'd5, "a dropped record is not held");

    // one release frees every closed record that holds a named band
    reg_access(1'b1, 6'h00, 32'(band_mask(band_of(0)) | band_mask(band_of(1)) | band_mask(band_of(2))), rdata, status);
    reg_access(1'b0, 6'h04, 0, rdata, status);
    check(rdata[15:0] == band_mask(band_of(3)), "release of three records in one write");
    for (int r = 0; r < 4; r++) begin
      reg_access(1'b0, 6'(32 + 4 * r), 0, rdata, status);
      if (rdata[1:0] == 2'd2) check(rdata[7:4] == 4'(band_of(3)), "only the record of the unnamed band stays held");
    end

    finish_report();
  end

  initial begin
    #5ms;
    fail_setup("time-out");
    finish_report();
  end

endmodule
