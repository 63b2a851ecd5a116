module result_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         reserve,
  output logic         space,
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic         push_last,
  output logic         valid,
  output logic         last,
  output logic [255:0] data,
  input  logic         pop,
  input  logic         result_ready,
  output logic [31:0]  steps,
  output logic         empty
);

  // the oldest beat waits in the output register, up to three more behind it
  logic [255:0] entry_data [3];
  logic [2:0]   entry_last;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   stored;
  logic [2:0]   reserved;
  logic         head_load;
  logic         from_entry;
  logic         store;
  logic         head_last;

  assign space = reserved != 3'd4;
  assign empty = !valid && reserved == 3'd0;
  assign head_load = push || (pop && stored != 2'd0);
  assign from_entry = stored != 2'd0;
  assign store = push && valid && !(pop && stored == 2'd0);

  // an entry is reserved when its read goes out and freed when its beat is taken
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      stored <= 2'd0;
      reserved <= 3'd0;
      valid <= 1'b0;
      steps <= 32'd0;
    end else begin
      reserved <= reserved + {2'd0, reserve} - {2'd0, pop};
      if (store) begin
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop && from_entry) begin
        read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
      end
      stored <= stored + {1'b0, store} - {1'b0, pop && from_entry};
      if (head_load) begin
        valid <= 1'b1;
      end else if (pop) begin
        valid <= 1'b0;
      end
      if (pop && head_last) begin
        steps <= steps + 32'd1;
      end
    end
  end

  // clock-gate enables are due early in the cycle, so they leave out result_ready where they can,
  // and in exchange a beat that goes straight to the output register is written to an entry too,
  // and the output register reloads on every ready while it holds a beat
  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((!valid && push) || (valid && result_ready)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    data <= from_entry ? entry_data[read_pointer] : push_data;
    head_last <= from_entry ? entry_last[read_pointer] : push_last;
  end

  assign last = valid && head_last;

  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic         entry_clk;
    logic [255:0] stored_data;
    logic         stored_last;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && valid && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= push_data;
      stored_last <= push_last;
    end

    assign entry_data[i] = stored_data;
    assign entry_last[i] = stored_last;
  end

endmodule
