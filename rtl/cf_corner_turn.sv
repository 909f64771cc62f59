module cf_corner_turn #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               store,
  input  logic               write_set,
  input  logic               complete,
  input  logic               writing,
  output logic [1:0]         set_full_next,
  input  logic               settings_valid,
  input  logic               settings_enable,
  input  logic [4:0]         settings_out_shift,
  input  logic [15:0]        settings_thresh1,
  input  logic [15:0]        settings_thresh2,
  input  logic [15:0]        settings_thresh3,
  output logic               enable,
  input  logic               credit_ok,
  input  logic               output_empty,
  output logic               pair_start,
  output logic               read_request,
  output logic               read_set,
  output logic [8:0]         read_address,
  input  logic [255:0]       selected_data,
  output logic               pair_valid,
  output logic [511:0]       pair_samples,
  output logic [7:0]         pair_tag,
  output logic [15:0]        thresh1,
  output logic [15:0]        thresh2,
  output logic [15:0]        thresh3,
  output logic [LANES-1:0]   pixel_load,
  output logic [LANES-1:0]   pixel_first,
  output logic [LANES-1:0]   pixel_last,
  output logic [4:0]         out_shift,
  output logic               idle
);

  localparam int COPIES = LANES / 2;
  localparam int GRID = 32 / LANES;
  localparam int PHASE_BITS = $clog2(GRID);

  logic [PHASE_BITS-1:0] phase;
  logic [1:0]            set_full;
  logic                  reading;
  logic                  reader_set;
  logic [7:0]            read_index;
  logic                  read_first;
  logic                  read_last;
  logic                  read_copy;
  logic                  set_ready;
  logic                  issue;
  logic [7:0]            issue_index;
  logic                  issue_copy;
  logic [10:0]           stage;
  logic                  odd_copy;
  logic                  odd_last;
  logic                  release_set;
  logic                  staged_enable;
  logic [4:0]            staged_out_shift;
  logic [15:0]           staged_thresh1;
  logic [15:0]           staged_thresh2;
  logic [15:0]           staged_thresh3;
  logic [4:0]            active_out_shift;

  // grid phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // set ownership
  // a set is full from the edge after its last beat is checked until the
  // edge at which its last odd read is latched into the macros
  assign release_set = stage[2] & read_last;

  always_comb begin
    set_full_next = set_full;
    if (release_set) begin
      set_full_next[read_set] = 1'b0;
    end
    if (complete) begin
      set_full_next[write_set] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_full <= '0;
    end else begin
      set_full <= set_full_next;
    end
  end

  // read schedule
  // a pair is issued three cycles before its even read reaches the macros,
  // and the completing beat counts at once, so that the first read of a set
  // can follow its last write by one cycle
  assign set_ready = set_full[reader_set] | (complete & (write_set == reader_set));
  assign issue = (phase == '0) & credit_ok & set_ready;
  assign issue_index = reading ? read_index + 8'd1 : 8'd0;

  if (COPIES > 1) begin : g_copy_index
    assign issue_copy = issue_index[0];
  end else begin : g_single_copy
    assign issue_copy = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      reader_set <= 1'b0;
      read_index <= '0;
      read_set <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_copy <= 1'b0;
    end else if (issue) begin
      reading <= issue_index != 8'd255;
      read_index <= issue_index;
      read_set <= reader_set;
      read_first <= issue_index == 8'd0;
      read_last <= issue_index == 8'd255;
      read_copy <= issue_copy;
      if (issue_index == 8'd255) begin
        reader_set <= ~reader_set;
      end
    end
  end

  // pair strobes
  // stage[k] is high k-2 cycles after the even read of the pair
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[9:0], issue};
    end
  end

  assign pair_start = stage[0];
  assign read_request = stage[0] | stage[1];
  assign read_address = {stage[1], read_index};

  // settings
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_enable <= 1'b0;
      staged_out_shift <= 5'd16;
      staged_thresh1 <= 16'h0400;
      staged_thresh2 <= 16'h1000;
      staged_thresh3 <= 16'h4000;
    end else if (settings_valid) begin
      staged_enable <= settings_enable;
      staged_out_shift <= settings_out_shift;
      staged_thresh1 <= settings_thresh1;
      staged_thresh2 <= settings_thresh2;
      staged_thresh3 <= settings_thresh3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_out_shift <= 5'd16;
      thresh1 <= 16'h0400;
      thresh2 <= 16'h1000;
      thresh3 <= 16'h4000;
    end else if (issue & ~reading) begin
      active_out_shift <= staged_out_shift;
      thresh1 <= staged_thresh1;
      thresh2 <= staged_thresh2;
      thresh3 <= staged_thresh3;
    end
  end

  assign enable = staged_enable;

  // distribution registers
  // the even-firing words load at stage[4] and the odd ones at stage[5], each
  // behind its own gate
  logic         even_clk;
  logic         odd_clk;
  logic [255:0] even_words;
  logic [255:0] odd_words;

  cf_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (stage[4] | rst),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  cf_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (stage[5] | rst),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    if (rst) begin
      even_words <= '0;
    end else begin
      even_words <= selected_data;
    end
  end

  always_ff @(posedge odd_clk) begin
    if (rst) begin
      odd_words <= '0;
    end else begin
      odd_words <= selected_data;
    end
  end

  // pixel 2j in the low half, firings in order
  for (genvar k = 0; k < 4; k++) begin : g_firing_pair
    assign pair_samples[64*k +: 32] = even_words[64*k +: 32];
    assign pair_samples[64*k + 32 +: 32] = odd_words[64*k +: 32];
    assign pair_samples[256 + 64*k +: 32] = even_words[64*k + 32 +: 32];
    assign pair_samples[256 + 64*k + 32 +: 32] = odd_words[64*k + 32 +: 32];
  end

  // estimator and lane strobes
  // the odd pixel goes to its lane four cycles after the even one, as in the
  // estimator, so that a lane never holds more than two pixels
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pixel_load <= '0;
      odd_copy <= 1'b0;
      odd_last <= 1'b0;
      out_shift <= 5'd16;
    end else begin
      pair_valid <= stage[6];
      if (stage[6]) begin
        odd_copy <= read_copy;
        odd_last <= read_last;
        out_shift <= active_out_shift;
      end
      for (int l = 0; l < LANES; l++) begin
        if (l % 2 == 0) begin
          pixel_load[l] <= stage[6] & (read_copy == 1'((l / 2) % 2));
        end else begin
          pixel_load[l] <= stage[10] & (odd_copy == 1'((l / 2) % 2));
        end
      end
    end
  end

  assign pair_tag = {7'd0, read_copy};

  always_comb begin
    pixel_first = '0;
    pixel_last = '0;
    pixel_first[0] = read_first;
    pixel_last[LANES-1] = odd_last;
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= ~writing & (set_full == 2'b00) & output_empty & ~staged_enable;
    end
  end

`ifndef SYNTHESIS
  // Shift leaves the gated registers in states that no reset gives, and the unit keeps
  // them until its reset, so the checks rest from the first shift cycle to that reset.
  logic shifted = 1'b0;
  wire  scan_shift = scan_en === 1'b1 || shifted;

  always_ff @(posedge clk) shifted <= scan_en === 1'b1 || (shifted && rst !== 1'b1);

  writer_owns_set : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_shift) !(store && set_full[write_set]));

  reader_owns_set : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_shift) !(read_request && !set_full[read_set]));
`endif

endmodule
