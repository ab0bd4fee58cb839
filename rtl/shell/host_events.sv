module host_events #(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ev_trig_valid,
  input  logic         ev_trig_source,
  input  logic [3:0]   ev_trig_band,
  input  logic [63:0]  ev_trig_ts,
  input  logic [31:0]  ev_trig_record,
  input  logic         ev_closed_valid,
  input  logic [31:0]  ev_closed_record,
  input  logic [3:0]   ev_closed_band,
  input  logic [1:0]   ev_closed_flags,
  input  logic [63:0]  ev_closed_ts,
  input  logic         ev_lost_valid,
  input  logic         ev_returned_valid,
  input  logic         ev_channel,
  input  logic         ev_dropped,

  // oldest entry
  output logic         head_valid,
  output logic [31:0]  head_number,
  output logic [2:0]   head_code,
  output logic [7:0]   head_band,
  output logic [1:0]   head_field,
  output logic [31:0]  head_record,
  output logic [63:0]  head_ts,
  input  logic         pop,

  output logic [4:0]   fill,
  output logic         overflow,
  input  logic         overflow_clear
);

  localparam int AW = $clog2(DEPTH);

  localparam logic [2:0] CODE_TRIGGER  = 3'd1;
  localparam logic [2:0] CODE_LOST     = 3'd2;
  localparam logic [2:0] CODE_RETURNED = 3'd3;
  localparam logic [2:0] CODE_OVERFLOW = 3'd4;
  localparam logic [2:0] CODE_CLOSED   = 3'd5;

  typedef struct packed {
    logic [2:0]  code;
    logic [7:0]  band;
    logic [1:0]  field;
    logic [31:0] record;
    logic [63:0] ts;
  } entry_t;

  // one holding slot per source, taken one per cycle
  entry_t trig_hold, closed_hold, lost_hold, returned_hold;
  logic   trig_held, closed_held, lost_held, returned_held, overflow_held;

  logic   take_overflow, take_closed, take_trig, take_lost, take_returned;
  logic   write, full, drop;
  entry_t write_entry;

  // A full queue keeps the overflow event back until an entry is acknowledged, so the
  // overflow event always sits where the gap in the events is.
  assign full = fill == 5'(DEPTH);

  always_comb begin
    take_overflow = 1'b0;
    take_closed   = 1'b0;
    take_trig     = 1'b0;
    take_lost     = 1'b0;
    take_returned = 1'b0;
    write_entry   = '0;
    if (overflow_held && !full) begin
      take_overflow = 1'b1;
      write_entry   = '{code: CODE_OVERFLOW, band: 8'hFF, field: 2'd0, record: 32'd0, ts: 64'd0};
    end else if (closed_held) begin
      take_closed = 1'b1;
      write_entry = closed_hold;
    end else if (trig_held) begin
      take_trig   = 1'b1;
      write_entry = trig_hold;
    end else if (lost_held) begin
      take_lost   = 1'b1;
      write_entry = lost_hold;
    end else if (returned_held) begin
      take_returned = 1'b1;
      write_entry   = returned_hold;
    end
  end

  assign drop  = (take_closed || take_trig || take_lost || take_returned) && full;
  assign write = (take_overflow || take_closed || take_trig || take_lost || take_returned) && !full;

  // holding slots
  // A pulse that finds its slot still occupied is dropped like an event that finds the
  // queue full. Bridges cannot pulse that fast, but the monitor's two channels could.
  logic lost_clash, returned_clash, trig_clash, closed_clash;

  assign trig_clash     = ev_trig_valid && trig_held && !take_trig;
  assign closed_clash   = ev_closed_valid && closed_held && !take_closed;
  assign lost_clash     = ev_lost_valid && lost_held && !take_lost;
  assign returned_clash = ev_returned_valid && returned_held && !take_returned;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trig_held     <= 1'b0;
      closed_held   <= 1'b0;
      lost_held     <= 1'b0;
      returned_held <= 1'b0;
      overflow_held <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      if (take_trig)     trig_held     <= 1'b0;
      if (take_closed)   closed_held   <= 1'b0;
      if (take_lost)     lost_held     <= 1'b0;
      if (take_returned) returned_held <= 1'b0;
      if (take_overflow) overflow_held <= 1'b0;

      if (ev_trig_valid && !trig_clash)         trig_held     <= 1'b1;
      if (ev_closed_valid && !closed_clash)     closed_held   <= 1'b1;
      if (ev_lost_valid && !lost_clash)         lost_held     <= 1'b1;
      if (ev_returned_valid && !returned_clash) returned_held <= 1'b1;

      if (overflow_clear) overflow <= 1'b0;
      if (drop || ev_dropped || trig_clash || closed_clash || lost_clash || returned_clash) begin
        overflow      <= 1'b1;
        overflow_held <= 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    if (ev_trig_valid && !trig_clash)
      trig_hold <= '{code: CODE_TRIGGER, band: 8'(ev_trig_band), field: {1'b0, ev_trig_source},
                     record: ev_trig_record, ts: ev_trig_ts};
    if (ev_closed_valid && !closed_clash)
      closed_hold <= '{code: CODE_CLOSED, band: 8'(ev_closed_band), field: ev_closed_flags,
                       record: ev_closed_record, ts: ev_closed_ts};
    if (ev_lost_valid && !lost_clash)
      lost_hold <= '{code: CODE_LOST, band: 8'hFF, field: {1'b0, ev_channel},
                     record: 32'd0, ts: 64'd0};
    if (ev_returned_valid && !returned_clash)
      returned_hold <= '{code: CODE_RETURNED, band: 8'hFF, field: {1'b0, ev_channel},
                         record: 32'd0, ts: 64'd0};
  end

  // queue in distributed RAM
  entry_t          entries [DEPTH];
  logic [AW-1:0]   head, tail;
  entry_t          head_entry;

  always_ff @(posedge clk)
    if (write) entries[tail] <= write_entry;

  assign head_entry = entries[head];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      fill        <= '0;
      head_number <= 32'd1;
    end else begin
      if (write) tail <= tail + 1'b1;
      if (pop && head_valid) begin
        head        <= head + 1'b1;
        head_number <= head_number + 32'd1;
      end
      fill <= fill + 5'(write) - 5'(pop && head_valid);
    end

  assign head_valid  = fill != 5'd0;
  assign head_code   = head_entry.code;
  assign head_band   = head_entry.band;
  assign head_field  = head_entry.field;
  assign head_record = head_entry.record;
  assign head_ts     = head_entry.ts;

endmodule
