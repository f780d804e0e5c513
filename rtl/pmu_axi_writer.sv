module pmu_axi_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         writer_enable,
  input  logic [39:9]  buf_base,
  input  logic [31:9]  buf_size,
  input  logic [31:5]  rd_ptr,
  input  logic         config_write,
  input  logic         size_write,
  input  logic         flush,
  input  logic [7:0]   fifo_count,
  input  logic         fifo_head_valid,
  input  logic [255:0] fifo_head_data,
  output logic         fifo_pop,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [31:0]  wr_ptr,
  output logic         buf_full,
  output logic         error_event,
  output logic [31:0]  error_count
);

  logic [26:0] issue_q;
  logic [26:0] written_q;
  logic [7:0]  claimed_q;
  logic [7:0]  taken_q;
  logic [26:0] size_records;

  assign size_records = {buf_size, 4'd0};

  // buffer end seen from the read pointer, refreshed from the settings
  logic [26:0] read_end_q;

  always_ff @(posedge clk) begin
    read_end_q <= rd_ptr + size_records - 27'd1;
  end

  // burst sizing, stage a
  logic [7:0]  avail_a_q;
  logic [26:0] gap_a_q;
  logic [26:0] wrapped_gap_a_q;
  logic        wrap_a_q;
  logic [4:0]  room_a_q;
  logic [26:0] issue_a_q;

  always_ff @(posedge clk) begin
    avail_a_q <= fifo_count - claimed_q + taken_q;
    gap_a_q <= rd_ptr - issue_q - 27'd1;
    wrapped_gap_a_q <= read_end_q - issue_q;
    wrap_a_q <= (rd_ptr <= issue_q);
    room_a_q <= 5'd16 - {1'b0, issue_q[3:0]};
    issue_a_q <= issue_q;
  end

  // stage b, records that fit before the read pointer
  logic [26:0] space;
  logic [26:0] to_end;
  logic [7:0]  avail_b_q;
  logic [4:0]  space_b_q;
  logic [4:0]  room_b_q;
  logic [4:0]  to_end_b_q;
  logic [39:5] address_b_q;

  assign space = wrap_a_q ? wrapped_gap_a_q : gap_a_q;
  assign to_end = size_records - issue_a_q;

  always_ff @(posedge clk) begin
    avail_b_q <= avail_a_q;
    space_b_q <= (space > 27'd16) ? 5'd16 : space[4:0];
    room_b_q <= room_a_q;
    to_end_b_q <= (to_end > 27'd16) ? 5'd0 : to_end[4:0];
    address_b_q <= {buf_base + {8'd0, issue_a_q[26:4]}, issue_a_q[3:0]};
  end

  // buffer full, an equality on registers so that a read right after an
  // RD_PTR write already sees the new value
  logic [26:0] issue_after_q;
  logic [26:0] issue_increment;

  assign issue_increment = issue_q + 27'd1;

  always_ff @(posedge clk) begin
    if (size_write) begin
      issue_after_q <= 27'd1;
    end else begin
      issue_after_q <= (issue_increment == size_records) ? 27'd0 : issue_increment;
    end
  end

  // stage c, burst length
  logic [4:0]  cap;
  logic [4:0]  length_c_q;
  logic        whole_c_q;
  logic [4:0]  to_end_c_q;
  logic [39:5] address_c_q;

  assign cap = (space_b_q < room_b_q) ? space_b_q : room_b_q;

  always_ff @(posedge clk) begin
    length_c_q <= (avail_b_q < {3'd0, cap}) ? avail_b_q[4:0] : cap;
    whole_c_q <= (avail_b_q >= {3'd0, cap});
    to_end_c_q <= to_end_b_q;
    address_c_q <= address_b_q;
  end

  // burst decision
  // a burst waits until it reaches its full length unless the packer has
  // nothing more coming. After a burst or a buffer setting change the stages
  // refill before the next decision, so no decision uses stale sizes.
  logic [1:0] settle_q;
  logic [2:0] outstanding_q;
  logic       awvalid_q;
  logic       running_q;
  logic       decide;

  always_ff @(posedge clk) begin
    running_q <= writer_enable & (buf_size != 23'd0);
  end

  assign decide = running_q
                & (settle_q == 2'd0)
                & ~config_write
                & ~awvalid_q
                & (outstanding_q != 3'd4)
                & (length_c_q != 5'd0)
                & (whole_c_q | flush);

  // burst lengths in issue order, for wlast and the responses. A BUF_SIZE
  // write marks the bursts in flight stale, so their responses leave the
  // cleared WR_PTR alone.
  logic [3:0] burst_length_q [4];
  logic [3:0] burst_stale_q;
  logic [1:0] burst_index_q;
  logic [1:0] wlast_index_q;
  logic [1:0] response_index_q;
  logic [26:0] issue_next;

  assign issue_next = issue_q + {22'd0, length_c_q};

  always_ff @(posedge clk) begin
    if (decide) begin
      burst_length_q[burst_index_q] <= length_c_q[3:0] - 4'd1;
    end
  end

  // address channel
  logic [39:5] awaddr_q;
  logic [3:0]  awlen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
    end else begin
      awvalid_q <= decide | (awvalid_q & ~axi_awready);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      awaddr_q <= '0;
      awlen_q <= 4'd0;
      settle_q <= 2'd0;
      burst_index_q <= 2'd0;
      burst_stale_q <= 4'd0;
      issue_q <= 27'd0;
    end else begin
      if (decide) begin
        awaddr_q <= address_c_q;
        awlen_q <= length_c_q[3:0] - 4'd1;
        burst_index_q <= burst_index_q + 2'd1;
      end
      if (decide || config_write) begin
        settle_q <= 2'd3;
      end else if (settle_q != 2'd0) begin
        settle_q <= settle_q - 2'd1;
      end
      if (size_write) begin
        burst_stale_q <= 4'hf;
      end else if (decide) begin
        burst_stale_q[burst_index_q] <= 1'b0;
      end
      if (size_write) begin
        issue_q <= 27'd0;
      end else if (decide) begin
        issue_q <= (length_c_q == to_end_c_q) ? 27'd0 : issue_next;
      end
    end
  end

  // data channel
  // the ready input is only the select of the output register. A spare
  // register takes the beat already taken from the fifo when the slave stalls,
  // so the fifo and the burst counts see registered state alone. idle_q is
  // the complement of wvalid_q for the internal selects, which keeps their
  // load off the output.
  logic         wvalid_q;
  logic         idle_q;
  logic [255:0] wdata_q;
  logic         wlast_q;
  logic         spare_valid_q;
  logic [255:0] spare_data_q;
  logic         spare_last_q;
  logic [6:0]   wcredit_q;
  logic [3:0]   wbeat_q;
  logic         take;
  logic         final_beat;
  logic         valid_next;

  assign final_beat = (wbeat_q == burst_length_q[wlast_index_q]);
  assign take = fifo_head_valid & (wcredit_q != 7'd0) & ~spare_valid_q;
  assign valid_next = spare_valid_q | take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wvalid_q <= 1'b0;
      idle_q <= 1'b1;
    end else if (axi_wready) begin
      wvalid_q <= valid_next;
      idle_q <= ~valid_next;
    end else begin
      wvalid_q <= ~idle_q | take;
      idle_q <= idle_q & ~take;
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid_q) begin
      spare_data_q <= fifo_head_data;
      spare_last_q <= final_beat;
    end
    if (axi_wready) begin
      wdata_q <= spare_valid_q ? spare_data_q : fifo_head_data;
      wlast_q <= spare_valid_q ? spare_last_q : final_beat;
    end else if (idle_q) begin
      wdata_q <= fifo_head_data;
      wlast_q <= final_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      spare_valid_q <= 1'b0;
      wcredit_q <= 7'd0;
      wbeat_q <= 4'd0;
      wlast_index_q <= 2'd0;
      claimed_q <= 8'd0;
      taken_q <= 8'd0;
    end else begin
      spare_valid_q <= ~axi_wready & ~idle_q & valid_next;
      wcredit_q <= wcredit_q + (decide ? {2'd0, length_c_q} : 7'd0) - {6'd0, take};
      taken_q <= taken_q + {7'd0, take};
      if (decide) begin
        claimed_q <= claimed_q + {3'd0, length_c_q};
      end
      if (take) begin
        wbeat_q <= final_beat ? 4'd0 : wbeat_q + 4'd1;
        if (final_beat) begin
          wlast_index_q <= wlast_index_q + 2'd1;
        end
      end
    end
  end

  // response channel
  // a response moves WR_PTR two edges after it arrives, which keeps the
  // length lookup apart from the pointer add
  logic        response_q;
  logic [1:0]  bresp_q;
  logic        acknowledge_q;
  logic [4:0]  acknowledge_records_q;
  logic [26:0] written_next;
  logic        error_q;
  logic [31:0] error_count_q;

  assign written_next = written_q + {22'd0, acknowledge_records_q};

  always_ff @(posedge clk) begin
    acknowledge_records_q <= {1'b0, burst_length_q[response_index_q]} + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      response_q <= 1'b0;
      bresp_q <= 2'd0;
      response_index_q <= 2'd0;
      outstanding_q <= 3'd0;
      acknowledge_q <= 1'b0;
      written_q <= 27'd0;
      error_q <= 1'b0;
      error_count_q <= 32'd0;
    end else begin
      response_q <= axi_bvalid;
      bresp_q <= axi_bresp;
      outstanding_q <= outstanding_q + {2'd0, decide} - {2'd0, response_q};
      acknowledge_q <= response_q & ~burst_stale_q[response_index_q] & ~size_write;
      error_q <= response_q & (bresp_q != 2'b00);
      error_count_q <= error_count_q + {31'd0, error_q & ~&error_count_q};
      if (response_q) begin
        response_index_q <= response_index_q + 2'd1;
      end
      if (size_write) begin
        written_q <= 27'd0;
      end else if (acknowledge_q) begin
        written_q <= (written_next == size_records) ? 27'd0 : written_next;
      end
    end
  end

  assign fifo_pop = take;
  assign axi_awid = 4'd0;
  assign axi_awaddr = {awaddr_q, 5'd0};
  assign axi_awlen = {4'd0, awlen_q};
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;
  assign axi_awvalid = awvalid_q;
  assign axi_wdata = wdata_q;
  assign axi_wstrb = {32{1'b1}};
  assign axi_wlast = wlast_q;
  assign axi_wvalid = wvalid_q;
  assign axi_bready = 1'b1;
  assign wr_ptr = {written_q, 5'd0};
  assign buf_full = (rd_ptr == issue_after_q);
  assign error_event = error_q;
  assign error_count = error_count_q;

endmodule
