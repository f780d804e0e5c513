module pmu_record_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [255:0] push_data,
  output logic         full,
  output logic         empty,
  output logic [7:0]   count,
  output logic         head_valid,
  output logic [255:0] head_data,
  input  logic         pop
);

  // record store
  logic [6:0]   write_index_q;
  logic [6:0]   read_index_q;
  logic         fetch;
  logic [255:0] fetched;

  for (genvar m = 0; m < 4; m++) begin : g_ram
    pmu_record_ram u_ram (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_enable  (push),
      .write_address (write_index_q),
      .write_data    (push_data[64*m +: 64]),
      .read_enable   (fetch),
      .read_address  (read_index_q),
      .read_data     (fetched[64*m +: 64])
    );
  end

  // head queue
  // the macro output holds a fetched record until it moves into the queue, so
  // two queue registers keep one record per cycle going with a read enable
  // that depends on registers only
  logic [7:0]   stored_q;
  logic         fetched_q;
  logic         head_valid_q;
  logic         next_valid_q;
  logic [255:0] head_q;
  logic [255:0] next_q;
  logic         advance;

  assign advance = fetched_q & ~next_valid_q;
  assign fetch = (stored_q != 8'd0) & (~fetched_q | advance);

  always_ff @(posedge clk) begin
    if (pop) begin
      head_q <= next_valid_q ? next_q : fetched;
    end else if (!head_valid_q) begin
      head_q <= fetched;
    end
    if (!pop && head_valid_q && advance) begin
      next_q <= fetched;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= 7'd0;
      read_index_q <= 7'd0;
      stored_q <= 8'd0;
      fetched_q <= 1'b0;
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      if (push) begin
        write_index_q <= write_index_q + 7'd1;
      end
      if (fetch) begin
        read_index_q <= read_index_q + 7'd1;
      end
      stored_q <= stored_q + {7'd0, push} - {7'd0, fetch};
      fetched_q <= fetch | (fetched_q & ~advance);
      if (pop) begin
        head_valid_q <= next_valid_q | advance;
        next_valid_q <= 1'b0;
      end else begin
        head_valid_q <= head_valid_q | advance;
        next_valid_q <= next_valid_q | (head_valid_q & advance);
      end
    end
  end

  // occupancy
  logic [7:0] count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 8'd0;
    end else begin
      count_q <= count_q + {7'd0, push} - {7'd0, pop};
    end
  end

  assign full = (count_q == 8'd128);
  assign empty = (count_q == 8'd0);
  assign count = count_q;
  assign head_valid = head_valid_q;
  assign head_data = head_q;

endmodule
