module cf_iq_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        iq_valid,
  output logic        iq_ready,
  input  logic [63:0] iq_data,
  input  logic [2:0]  iq_firing,
  input  logic        iq_segment_start,
  input  logic        enable,
  input  logic        configured,
  input  logic [1:0]  set_full_next,
  output logic        store,
  output logic [1:0]  store_macro,
  output logic [8:0]  store_address,
  output logic [63:0] store_data,
  output logic        write_set,
  output logic        complete,
  output logic        writing,
  output logic [15:0] accepted,
  output logic [15:0] dropped
);

  logic        handshake;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [2:0]  beat_firing;
  logic        beat_start;
  logic [10:0] beat_number;
  logic        open_segment;
  logic        in_sequence;
  logic        drop;
  logic [10:0] store_number;
  logic        writing_next;
  logic [10:0] beat_number_next;
  logic        write_set_next;
  logic        port_open;
  logic        port_in_sequence;
  logic        port_complete;
  logic        writing_after;
  logic        write_set_after;
  logic        ready_next;

  assign handshake = iq_valid & iq_ready;

  // input register
  // The beat's fields load in every cycle and are read only under beat_valid,
  // so iq_valid reaches one flop instead of the enables of 68.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_firing <= '0;
      beat_start <= 1'b0;
    end else begin
      beat_valid <= handshake;
      beat_data <= iq_data;
      beat_firing <= iq_firing;
      beat_start <= iq_segment_start;
    end
  end

  // sideband check
  assign open_segment = beat_valid & beat_start & (beat_firing == 3'd0);
  assign in_sequence = beat_valid & writing & ~beat_start & (beat_firing == beat_number[10:8]);
  assign drop = beat_valid & writing & ~in_sequence;
  assign complete = in_sequence & (beat_number == 11'd2047);
  assign store = open_segment | in_sequence;

  // write address
  assign store_number = open_segment ? 11'd0 : beat_number;
  assign store_macro = store_number[10:9];
  assign store_address = store_number[8:0];
  assign store_data = beat_data;

  // writer state
  always_comb begin
    writing_next = writing;
    beat_number_next = beat_number;
    if (open_segment) begin
      writing_next = 1'b1;
      beat_number_next = 11'd1;
    end else if (in_sequence) begin
      writing_next = ~complete;
      beat_number_next = beat_number + 11'd1;
    end else if (drop) begin
      writing_next = 1'b0;
    end
  end

  assign write_set_next = complete ? ~write_set : write_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      writing <= 1'b0;
      beat_number <= '0;
      write_set <= 1'b0;
    end else begin
      writing <= writing_next;
      beat_number <= beat_number_next;
      write_set <= write_set_next;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= '0;
      dropped <= '0;
    end else begin
      if (complete) begin
        accepted <= accepted + 16'd1;
      end
      if (drop) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  // ready looks one beat ahead
  // iq_ready is registered, so it must already allow for the beat that
  // the port hands over at this edge, which may close the segment and
  // move the writer to the other set
  assign port_open = iq_segment_start & (iq_firing == 3'd0);
  assign port_in_sequence = writing_next & ~iq_segment_start & (iq_firing == beat_number_next[10:8]);
  assign port_complete = handshake & port_in_sequence & (beat_number_next == 11'd2047);

  always_comb begin
    writing_after = writing_next;
    if (handshake) begin
      writing_after = port_open | (port_in_sequence & ~port_complete);
    end
  end

  assign write_set_after = port_complete ? ~write_set_next : write_set_next;
  assign ready_next = configured & (enable | writing_after) & ~set_full_next[write_set_after];

  always_ff @(posedge clk) begin
    if (rst) begin
      iq_ready <= 1'b0;
    end else begin
      iq_ready <= ready_next;
    end
  end

endmodule
