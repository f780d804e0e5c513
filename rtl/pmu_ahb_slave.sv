module pmu_ahb_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         ahb_hsel,
  input  logic [15:2]  ahb_haddr,
  input  logic         ahb_transfer,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         trig_enable,
  output logic         timer_enable,
  output logic         writer_enable,
  output logic [31:0]  interval,
  output logic         software_trigger,
  output logic [39:9]  buf_base,
  output logic [31:9]  buf_size,
  output logic [31:5]  rd_ptr,
  output logic         config_write,
  output logic         size_write,
  input  logic         in_flight,
  input  logic         time_valid,
  input  logic [63:0]  time_value,
  input  logic         fifo_empty,
  input  logic         fifo_full,
  input  logic         buf_full,
  input  logic [31:0]  snap_count,
  input  logic [31:0]  skip_count,
  input  logic [31:0]  last_drain,
  input  logic [31:0]  wr_ptr,
  input  logic [31:0]  axi_err_count,
  input  logic         snapshot_event,
  input  logic         skip_event,
  input  logic         error_event,
  output logic         irq,
  output logic [7:0]   cfg_sel,
  output logic         cfg_wr,
  output logic [5:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [31:0]  cfg_rdata
);

  localparam logic [4:0] REG_ID = 5'h00;
  localparam logic [4:0] REG_CTRL = 5'h01;
  localparam logic [4:0] REG_TRIGGER = 5'h02;
  localparam logic [4:0] REG_INTERVAL = 5'h03;
  localparam logic [4:0] REG_STATUS = 5'h04;
  localparam logic [4:0] REG_IRQ_STATUS = 5'h05;
  localparam logic [4:0] REG_IRQ_ENABLE = 5'h06;
  localparam logic [4:0] REG_SNAP_COUNT = 5'h07;
  localparam logic [4:0] REG_SKIP_COUNT = 5'h08;
  localparam logic [4:0] REG_LAST_DRAIN = 5'h09;
  localparam logic [4:0] REG_BUF_BASE_LO = 5'h0a;
  localparam logic [4:0] REG_BUF_BASE_HI = 5'h0b;
  localparam logic [4:0] REG_BUF_SIZE = 5'h0c;
  localparam logic [4:0] REG_WR_PTR = 5'h0d;
  localparam logic [4:0] REG_RD_PTR = 5'h0e;
  localparam logic [4:0] REG_TIME_LO = 5'h0f;
  localparam logic [4:0] REG_TIME_HI = 5'h10;
  localparam logic [4:0] REG_AXI_ERR_COUNT = 5'h11;
  localparam logic [4:0] REG_FILL_LEVEL = 5'h12;
  localparam logic [23:0] BLOCK_ID = 24'h504d55;
  localparam logic [7:0] REVISION = 8'h05;

  // revision field of ID, on tie cells
  logic [7:0] revision;

  pmu_revision #(
    .VALUE(REVISION)
  ) u_revision (
    .revision(revision)
  );

  // mirror of the reset stage inside each tile
  logic tiles_ready_q;

  always_ff @(posedge clk) begin
    tiles_ready_q <= core_rst_n;
  end

  // address phase
  // only reads, narrow sizes and tile accesses before the tiles are ready
  // wait, and that is decided straight from the bus
  logic        accept;
  logic        size_ok;
  logic        tile_window;
  logic        delay;
  logic        request_q;
  logic [15:2] addr_q;
  logic        write_q;
  logic        size_ok_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic        finish;

  assign accept = ahb_hready & ahb_hsel & ahb_transfer;
  assign size_ok = (ahb_hsize == 3'd2);
  assign tile_window = (ahb_haddr[15:11] == 5'b00010);
  assign delay = ~ahb_hwrite | ~size_ok | (tile_window & ~tiles_ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      addr_q <= '0;
      write_q <= 1'b0;
      size_ok_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      request_q <= accept;
      if (accept) begin
        addr_q <= ahb_haddr;
        write_q <= ahb_hwrite;
        size_ok_q <= size_ok;
        hreadyout_q <= ~delay;
        hresp_q <= ~size_ok;
      end else if (!hreadyout_q) begin
        hreadyout_q <= finish;
      end else begin
        hresp_q <= 1'b0;
      end
    end
  end

  // data phase
  typedef enum logic [1:0] {
    IDLE,
    TILE_WAIT,
    TILE_READ
  } phase_t;

  phase_t      phase_q;
  logic [2:0]  step_q;
  logic [4:0]  word;
  logic        is_top;
  logic        is_tile;
  logic        waited;
  logic        top_read;
  logic        top_write;
  logic        tile_pending;
  logic        cfg_issue;
  logic        read_done;

  assign word = addr_q[6:2];
  assign is_top = (addr_q[15:7] == 9'd0);
  assign is_tile = (addr_q[15:11] == 5'b00010);
  assign waited = request_q & ~hreadyout_q;
  assign top_read = waited & size_ok_q & ~write_q & ~is_tile;
  assign top_write = request_q & hreadyout_q & write_q & is_top;
  assign tile_pending = (waited & size_ok_q & is_tile) | (phase_q == TILE_WAIT);
  assign cfg_issue = (request_q & hreadyout_q & write_q & is_tile) | (tile_pending & tiles_ready_q);
  // the request and its read data each pass a stage beside the tile
  assign read_done = (phase_q == TILE_READ) & (step_q == 3'd4);
  assign finish = (waited & ~size_ok_q) | top_read | (tile_pending & tiles_ready_q & write_q) | read_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase_q <= IDLE;
      step_q <= 3'd0;
    end else begin
      step_q <= (phase_q == TILE_READ) ? step_q + 3'd1 : 3'd0;
      if (tile_pending && !tiles_ready_q) begin
        phase_q <= TILE_WAIT;
      end else if (cfg_issue && !write_q) begin
        phase_q <= TILE_READ;
      end else if (read_done || tile_pending) begin
        phase_q <= IDLE;
      end
    end
  end

  // tile configuration bus
  logic [7:0]  cfg_sel_q;
  logic        cfg_wr_q;
  logic [5:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic [31:0] cfg_rdata_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_sel_q <= 8'd0;
      cfg_wr_q <= 1'b0;
      cfg_addr_q <= 6'd0;
    end else begin
      cfg_sel_q <= cfg_issue ? (8'd1 << addr_q[10:8]) : 8'd0;
      cfg_wr_q <= cfg_issue & write_q;
      if (cfg_issue) begin
        cfg_addr_q <= addr_q[7:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_issue && write_q) begin
      cfg_wdata_q <= ahb_hwdata;
    end
    cfg_rdata_q <= cfg_rdata;
  end

  // registers
  logic [2:0]  ctrl_q;
  logic [31:0] interval_q;
  logic [3:0]  irq_status_q;
  logic [3:0]  irq_enable_q;
  logic [31:9] base_lo_q;
  logic [7:0]  base_hi_q;
  logic [31:9] size_q;
  logic [31:5] rd_ptr_q;
  logic [31:5] fill_level_q;
  logic [31:0] time_hi_q;
  logic        software_trigger_q;
  logic        config_write_q;
  logic        pointer_write_q;
  logic        pointer_write_late_q;
  logic        irq_q;
  logic [3:0]  irq_clear;

  assign irq_clear = (top_write && word == REG_IRQ_STATUS) ? ahb_hwdata[3:0] : 4'd0;

  // unread records in the memory buffer, in two stages: the pointers'
  // difference, then the buffer size added where it wrapped
  logic [32:5] difference;
  logic [32:5] difference_q;
  logic [31:5] unread_q;
  logic        fill_event;

  assign difference = {1'b0, wr_ptr[31:5]} - {1'b0, rd_ptr_q};

  always_ff @(posedge clk) begin
    difference_q <= difference;
    unread_q <= difference_q[32] ? difference_q[31:5] + {size_q, 4'd0} : difference_q[31:5];
  end

  // the compare in two halves, which keeps it shallow enough for 1.5 GHz
  logic upper_greater;
  logic upper_equal;
  logic lower_at_least;
  logic level_reached;

  assign upper_greater = unread_q[31:18] > fill_level_q[31:18];
  assign upper_equal = unread_q[31:18] == fill_level_q[31:18];
  assign lower_at_least = unread_q[17:5] >= fill_level_q[17:5];
  assign level_reached = upper_greater | (upper_equal & lower_at_least);

  // the two compares right after an RD_PTR or BUF_SIZE write still see the
  // old amount, so they are dropped to let a clear in the next transfer stick
  assign fill_event = (fill_level_q != '0) & (size_q != '0) & ~pointer_write_q & ~pointer_write_late_q & level_reached;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctrl_q <= 3'd0;
      interval_q <= 32'd0;
      irq_status_q <= 4'd0;
      irq_enable_q <= 4'd0;
      base_lo_q <= '0;
      base_hi_q <= 8'd0;
      size_q <= '0;
      rd_ptr_q <= '0;
      fill_level_q <= '0;
      time_hi_q <= 32'd0;
      software_trigger_q <= 1'b0;
      config_write_q <= 1'b0;
      pointer_write_q <= 1'b0;
      pointer_write_late_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      software_trigger_q <= top_write & (word == REG_TRIGGER) & ahb_hwdata[0];
      config_write_q <= top_write & ((word == REG_CTRL) | (word == REG_BUF_BASE_LO) | (word == REG_BUF_BASE_HI) | (word == REG_BUF_SIZE) | (word == REG_RD_PTR));
      pointer_write_q <= top_write & ((word == REG_BUF_SIZE) | (word == REG_RD_PTR));
      pointer_write_late_q <= pointer_write_q;
      irq_status_q <= (irq_status_q & ~irq_clear) | {fill_event, error_event, skip_event, snapshot_event};
      irq_q <= |(irq_status_q & irq_enable_q);
      if (top_write) begin
        case (word)
          REG_CTRL: ctrl_q <= ahb_hwdata[2:0];
          REG_INTERVAL: interval_q <= ahb_hwdata;
          REG_IRQ_ENABLE: irq_enable_q <= ahb_hwdata[3:0];
          REG_BUF_BASE_LO: base_lo_q <= ahb_hwdata[31:9];
          REG_BUF_BASE_HI: base_hi_q <= ahb_hwdata[7:0];
          REG_BUF_SIZE: size_q <= ahb_hwdata[31:9];
          REG_RD_PTR: rd_ptr_q <= ahb_hwdata[31:5];
          REG_FILL_LEVEL: fill_level_q <= ahb_hwdata[31:5];
          default: ;
        endcase
      end
      if (top_write && word == REG_BUF_SIZE) begin
        rd_ptr_q <= '0;
      end
      // a write response other than OKAY stops the writer, also against a
      // CTRL write in the same cycle
      if (error_event) begin
        ctrl_q[2] <= 1'b0;
      end
      if (top_read && is_top && word == REG_TIME_LO) begin
        time_hi_q <= time_value[63:32];
      end
    end
  end

  // read data
  logic [31:0] read_data;
  logic [31:0] hrdata_q;

  always_comb begin
    read_data = 32'd0;
    if (is_top) begin
      case (word)
        REG_ID: read_data = {BLOCK_ID, revision};
        REG_CTRL: read_data = {29'd0, ctrl_q};
        REG_INTERVAL: read_data = interval_q;
        REG_STATUS: read_data = {26'd0, tiles_ready_q, buf_full, fifo_full, fifo_empty, time_valid, in_flight};
        REG_IRQ_STATUS: read_data = {28'd0, irq_status_q};
        REG_IRQ_ENABLE: read_data = {28'd0, irq_enable_q};
        REG_SNAP_COUNT: read_data = snap_count;
        REG_SKIP_COUNT: read_data = skip_count;
        REG_LAST_DRAIN: read_data = last_drain;
        REG_BUF_BASE_LO: read_data = {base_lo_q, 9'd0};
        REG_BUF_BASE_HI: read_data = {24'd0, base_hi_q};
        REG_BUF_SIZE: read_data = {size_q, 9'd0};
        REG_WR_PTR: read_data = wr_ptr;
        REG_RD_PTR: read_data = {rd_ptr_q, 5'd0};
        REG_TIME_LO: read_data = time_value[31:0];
        REG_TIME_HI: read_data = time_hi_q;
        REG_AXI_ERR_COUNT: read_data = axi_err_count;
        REG_FILL_LEVEL: read_data = {fill_level_q, 5'd0};
        default: read_data = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hrdata_q <= 32'd0;
    end else if (top_read) begin
      hrdata_q <= read_data;
    end else if (read_done) begin
      hrdata_q <= cfg_rdata_q;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;
  assign trig_enable = ctrl_q[0];
  assign timer_enable = ctrl_q[1];
  assign writer_enable = ctrl_q[2];
  assign interval = interval_q;
  assign software_trigger = software_trigger_q;
  assign buf_base = {base_hi_q, base_lo_q};
  assign buf_size = size_q;
  assign rd_ptr = rd_ptr_q;
  assign config_write = config_write_q;
  assign size_write = top_write & (word == REG_BUF_SIZE);
  assign irq = irq_q;
  assign cfg_sel = cfg_sel_q;
  assign cfg_wr = cfg_wr_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

endmodule
