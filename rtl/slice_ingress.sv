module slice_ingress
  import wbm_pkg::*;
  import slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ready_rst_n,
  input  logic open,

  input  logic tcp_valid,
  output logic tcp_ready,
  input  logic [127:0] tcp_data,
  input  logic [15:0] tcp_keep,
  input  logic [CONN_W-1:0] tcp_conn,
  input  logic tcp_last,

  output logic out_valid,
  output beat_t out_beat,
  input  logic out_take
);

  // input register, loaded every cycle
  logic in_valid_raw;
  logic in_ready;
  logic [127:0] in_data;
  logic [15:0] in_keep;
  logic [CONN_W-1:0] in_conn;
  logic in_last;

  always_ff @(posedge clk) begin
    in_valid_raw <= tcp_valid;
    in_data <= tcp_data;
    in_keep <= tcp_keep;
    in_conn <= tcp_conn;
    in_last <= tcp_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= tcp_ready;
  end

  logic push;
  assign push = in_valid_raw & in_ready;

  // skid entries
  beat_t entry [3];
  logic [1:0] read_index;
  logic [1:0] write_index;
  logic [1:0] count;
  logic segment_start;

  logic pop;
  assign pop = out_take;

  beat_t push_beat;
  assign push_beat.data = in_data;
  assign push_beat.keep = in_keep;
  assign push_beat.conn = in_conn;
  assign push_beat.last = in_last;
  assign push_beat.first = segment_start;

  always_ff @(posedge clk) begin
    if (push)
      entry[write_index] <= push_beat;
  end

  logic [1:0] count_next;
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
      segment_start <= 1'b1;
    end else begin
      if (push) begin
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
        segment_start <= in_last;
      end
      if (pop)
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      count <= count_next;
    end
  end

  // The ready flop takes the reset one stage earlier than the rest, so that no beat is accepted
  // in the cycle in which the slice enters reset. A beat accepted now and one accepted next cycle
  // must both find room.
  always_ff @(posedge clk) begin
    if (!ready_rst_n)
      tcp_ready <= 1'b0;
    else
      tcp_ready <= open & ((3'(count_next) + 3'(tcp_ready)) <= 3'd2);
  end

  assign out_valid = (count != 2'd0);
  assign out_beat = entry[read_index];

endmodule
