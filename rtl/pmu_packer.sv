module pmu_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [63:0]  beat_data,
  output logic         beat_pop,
  input  logic [63:0]  take_time,
  input  logic         take_time_valid,
  input  logic [31:0]  take_number,
  input  logic         fifo_full,
  output logic         record_push,
  output logic [255:0] record_data,
  output logic         busy,
  output logic         snapshot_packed
);

  logic         in_packet_q;
  logic [1:0]   lane_q;
  logic [2:0]   packet_q;
  logic [255:0] record_q;
  logic         record_valid_q;
  logic         record_final_q;
  logic         push;
  logic         pop;
  logic         complete;

  // a beat moves only when the record register is free or drains this cycle,
  // which holds back the ring credits while the fifo is full
  assign push = record_valid_q & ~fifo_full;
  assign pop = beat_valid & (~record_valid_q | ~fifo_full);
  assign complete = ~in_packet_q | (lane_q == 2'd3);

  always_ff @(posedge clk) begin
    if (pop) begin
      if (!in_packet_q) begin
        record_q <= {95'd0, take_time_valid, take_number, take_time, beat_data};
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_q == 2'(lane)) begin
            record_q[64*lane +: 64] <= beat_data;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      lane_q <= 2'd0;
      packet_q <= 3'd0;
      record_valid_q <= 1'b0;
      record_final_q <= 1'b0;
    end else begin
      if (pop) begin
        in_packet_q <= ~(in_packet_q & beat_last);
        lane_q <= in_packet_q ? lane_q + 2'd1 : 2'd0;
        record_valid_q <= complete;
        record_final_q <= in_packet_q & beat_last & (packet_q == 3'd7);
        if (in_packet_q && beat_last) begin
          packet_q <= packet_q + 3'd1;
        end
      end else if (push) begin
        record_valid_q <= 1'b0;
      end
    end
  end

  assign beat_pop = pop;
  assign record_push = push;
  assign record_data = record_q;
  assign busy = in_packet_q | record_valid_q | (packet_q != 3'd0);
  assign snapshot_packed = push & record_final_q;

endmodule
