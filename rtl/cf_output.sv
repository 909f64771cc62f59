module cf_output #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [LANES-1:0]    result_valid,
  input  logic [LANES*32-1:0] result_word,
  input  logic                pair_start,
  output logic                credit_ok,
  output logic                pwr_valid,
  input  logic                pwr_ready,
  output logic [31:0]         pwr_data,
  output logic                empty
);

  localparam int DEPTH = 32;

  logic        merge_valid;
  logic [31:0] merge_word;
  logic [31:0] merge_next;
  logic [31:0] memory_word [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  memory_count;
  logic        pop;
  logic        load_output;
  logic        from_memory;
  logic        bypass;
  logic        push;
  logic [5:0]  credits;
  logic [5:0]  credits_next;

  // in-order merge
  // lanes finish in pixel order and never in the same cycle, so an OR suffices
  always_comb begin
    merge_next = '0;
    for (int l = 0; l < LANES; l++) begin
      merge_next = merge_next | (result_word[32*l +: 32] & {32{result_valid[l]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
      merge_word <= '0;
    end else begin
      merge_valid <= |result_valid;
      if (|result_valid) begin
        merge_word <= merge_next;
      end
    end
  end

  // fifo
  assign pop = pwr_valid & pwr_ready;
  assign load_output = ~pwr_valid | pwr_ready;
  assign from_memory = load_output & (memory_count != 6'd0);
  assign bypass = load_output & (memory_count == 6'd0) & merge_valid;
  assign push = merge_valid & ~bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      memory_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (from_memory) begin
        read_pointer <= read_pointer + 5'd1;
      end
      memory_count <= memory_count + {5'd0, push} - {5'd0, from_memory};
    end
  end

  // fifo memory
  // Every merged word is written at the write pointer, and push only decides
  // whether the pointer moves past it, so pwr_ready never reaches the entries.
  // A bypassed word lands in the free slot at the pointer and is overwritten
  // later. The slot is free because a merge never arrives while all 32 entries
  // are held. Each block of eight entries has a gate that opens on merge_valid
  // while the write pointer is in the block.
  for (genvar b = 0; b < DEPTH / 8; b++) begin : g_block
    logic        block_clk;
    logic [31:0] memory [8];

    cf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((merge_valid & (write_pointer[4:3] == 2'(b))) | rst),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
      for (int e = 0; e < 8; e++) begin
        if (rst) begin
          memory[e] <= '0;
        end else if (write_pointer == 5'(8 * b + e)) begin
          memory[e] <= merge_word;
        end
      end
    end

    for (genvar e = 0; e < 8; e++) begin : g_word
      assign memory_word[8 * b + e] = memory[e];
    end
  end

  // port register
  // Under load_output, from_memory is a non-empty memory and bypass a merge into an
  // empty one, so the selection is written without load_output and pwr_ready reaches
  // the port register's enable alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      pwr_valid <= 1'b0;
      pwr_data <= '0;
    end else if (load_output) begin
      pwr_valid <= (memory_count != 6'd0) | merge_valid;
      if (memory_count != 6'd0) begin
        pwr_data <= memory_word[read_pointer];
      end else if (merge_valid) begin
        pwr_data <= merge_word;
      end
    end
  end

  // credits
  // every pair read takes two entries at once, which come back as the port
  // hands the words over
  // credit_ok and empty are registered from the next count, so that the long
  // wires to the corner turn and the status start at a flop beside the port.
  assign credits_next = credits + {5'd0, pop} - {4'd0, pair_start, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 6'd32;
      credit_ok <= 1'b1;
      empty <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_ok <= credits_next >= 6'd2;
      empty <= credits_next == 6'd32;
    end
  end

`ifndef SYNTHESIS
  // Shift leaves the gated registers in states that no reset gives, and the unit keeps
  // them until its reset, so the checks rest from the first shift cycle to that reset.
  logic shifted = 1'b0;
  wire  scan_shift = scan_en === 1'b1 || shifted;

  always_ff @(posedge clk) shifted <= scan_en === 1'b1 || (shifted && rst !== 1'b1);

  one_result : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_shift) (result_valid & (result_valid - 1'b1)) == '0);

  no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_shift) !(merge_valid && memory_count == 6'(DEPTH)));

  credit_kept : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_shift) !(pair_start && credits < 6'd2));

  credit_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_shift) credits <= 6'd32);
`endif

endmodule
