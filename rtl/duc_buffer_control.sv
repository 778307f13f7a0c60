// Buffer control

module duc_buffer_control #(
  parameter int BANKS = 8
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic [BANKS-1:0]   bank_busy,
  input  logic [2*BANKS-1:0] bank_pending,
  input  logic [1:0]         path_done,
  input  logic               open_block,
  input  logic               close_block,
  output logic [1:0]         fill_state,
  output logic               fill_select,
  output logic               sweep_valid,
  output logic [7:0]         sweep_address,
  output logic               swap,
  output logic               bank_ready
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] OPEN  = 2'd1;
  localparam logic [1:0] ENDED = 2'd2;

  logic [1:0] path_pending;
  logic [1:0] done_cycles [2];
  logic [1:0] release_now;
  logic [1:0] released;
  logic       banks_idle;
  logic       idle_before;
  logic       swap_now;

  // sweep every address once after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_valid   <= 1'b1;
      sweep_address <= '0;
      bank_ready    <= 1'b0;
    end else if (sweep_valid) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == 8'hff) begin
        sweep_valid <= 1'b0;
        bank_ready  <= 1'b1;
      end
    end
  end

  // gather the pending flags of each path
  always_comb begin
    path_pending = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      path_pending = path_pending | bank_pending[2*bank +: 2];
    end
  end

  // release a path four cycles after its last request
  // The swap pulse blocks a release because path_done falls only in the cycle after it.
  for (genvar path = 0; path < 2; path++) begin : gen_path
    assign release_now[path] = path_done[path] && done_cycles[path] == 2'd3 && !path_pending[path] && !swap;

    always_ff @(posedge clk) begin
      if (!reset_n || swap || !path_done[path]) begin
        done_cycles[path] <= '0;
      end else if (done_cycles[path] != 2'd3) begin
        done_cycles[path] <= done_cycles[path] + 1'b1;
      end
    end
  end

  // swap after two idle cycles of every bank
  assign banks_idle = bank_busy == '0;
  assign swap_now   = fill_state == ENDED && released == 2'b11 && banks_idle && idle_before;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_before <= 1'b0;
      swap        <= 1'b0;
      fill_select <= 1'b0;
      fill_state  <= EMPTY;
      released    <= 2'b11;
    end else begin
      idle_before <= banks_idle;
      swap        <= swap_now;
      if (swap_now) begin
        fill_select <= !fill_select;
        fill_state  <= EMPTY;
        released    <= 2'b00;
      end else begin
        // A dropped beat that both opens and ends a block pulses both, and the close wins.
        if (close_block) begin
          fill_state <= ENDED;
        end else if (open_block) begin
          fill_state <= OPEN;
        end
        released <= released | release_now;
      end
    end
  end

  // check that the swap finds every read cleared and no block boundary in flight
  assert property (@(posedge clk) disable iff (!reset_n) !(swap_now && path_pending != '0));
  assert property (@(posedge clk) disable iff (!reset_n) !(swap_now && (open_block || close_block)));

endmodule
