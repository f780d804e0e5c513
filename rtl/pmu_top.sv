module pmu_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          tref_clk,
  input  logic          tref_rst_n,
  input  logic [2047:0] ev_inc,
  input  logic          trig_in,
  input  logic          ahb_hsel,
  input  logic [15:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,
  output logic [3:0]    axi_awid,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic [3:0]    axi_awcache,
  output logic [2:0]    axi_awprot,
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [255:0]  axi_wdata,
  output logic [31:0]   axi_wstrb,
  output logic          axi_wlast,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  input  logic [3:0]    axi_bid,
  input  logic [1:0]    axi_bresp,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  output logic          irq,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // reset copy for everything behind the bus front ends
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // configuration
  logic        trig_enable;
  logic        timer_enable;
  logic        writer_enable;
  logic [31:0] interval;
  logic        software_trigger;
  logic [39:9] buf_base;
  logic [31:9] buf_size;
  logic [31:5] rd_ptr;
  logic        config_write;
  logic        size_write;
  logic [7:0]  cfg_sel;
  logic        cfg_wr;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata [8];
  logic [31:0] cfg_rdata_any;
  logic        tile_cfg_sel   [8];
  logic        tile_cfg_wr    [8];
  logic [5:0]  tile_cfg_addr  [8];
  logic [31:0] tile_cfg_wdata [8];
  logic [31:0] tile_cfg_rdata [8];

  // status
  logic        in_flight;
  logic [63:0] time_value;
  logic        time_valid;
  logic        fifo_empty;
  logic        fifo_full;
  logic        buf_full;
  logic [31:0] snap_count;
  logic [31:0] skip_count;
  logic [31:0] last_drain;
  logic [31:0] wr_ptr;
  logic [31:0] axi_err_count;
  logic        snapshot_event;
  logic        skip_event;
  logic        error_event;

  // configuration stage beside each tile
  // The far tiles lie up to 500 um from the slave, and a tile decodes its
  // configuration inputs in the same cycle, so each tile gets its own register
  // stage, placed next to it, in both directions.
  for (genvar t = 0; t < 8; t++) begin : g_cfg
    pmu_cfg_stage u_cfg_stage (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .sel_in    (cfg_sel[t]),
      .wr_in     (cfg_wr),
      .addr_in   (cfg_addr),
      .wdata_in  (cfg_wdata),
      .sel_out   (tile_cfg_sel[t]),
      .wr_out    (tile_cfg_wr[t]),
      .addr_out  (tile_cfg_addr[t]),
      .wdata_out (tile_cfg_wdata[t]),
      .rdata_in  (tile_cfg_rdata[t]),
      .rdata_out (cfg_rdata[t])
    );
  end

  // tile registers answer 0 unless read
  always_comb begin
    cfg_rdata_any = 32'd0;
    for (int t = 0; t < 8; t++) begin
      cfg_rdata_any = cfg_rdata_any | cfg_rdata[t];
    end
  end

  pmu_ahb_slave u_ahb_slave (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_n       (core_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr[15:2]),
    .ahb_transfer     (ahb_htrans[1]),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .trig_enable      (trig_enable),
    .timer_enable     (timer_enable),
    .writer_enable    (writer_enable),
    .interval         (interval),
    .software_trigger (software_trigger),
    .buf_base         (buf_base),
    .buf_size         (buf_size),
    .rd_ptr           (rd_ptr),
    .config_write     (config_write),
    .size_write       (size_write),
    .in_flight        (in_flight),
    .time_valid       (time_valid),
    .time_value       (time_value),
    .fifo_empty       (fifo_empty),
    .fifo_full        (fifo_full),
    .buf_full         (buf_full),
    .snap_count       (snap_count),
    .skip_count       (skip_count),
    .last_drain       (last_drain),
    .wr_ptr           (wr_ptr),
    .axi_err_count    (axi_err_count),
    .snapshot_event   (snapshot_event),
    .skip_event       (skip_event),
    .error_event      (error_event),
    .irq              (irq),
    .cfg_sel          (cfg_sel),
    .cfg_wr           (cfg_wr),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata_any)
  );

  pmu_timebase u_timebase (
    .tref_clk   (tref_clk),
    .tref_rst_n (tref_rst_n),
    .clk        (clk),
    .time_value (time_value),
    .time_valid (time_valid)
  );

  // trigger
  logic [7:0]  tile_take;
  logic [7:0]  tile_skip;
  logic        snapshot_received;
  logic [63:0] take_time;
  logic        take_time_valid;
  logic [31:0] take_number;

  pmu_trigger u_trigger (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .trig_in           (trig_in),
    .trig_enable       (trig_enable),
    .timer_enable      (timer_enable),
    .interval          (interval),
    .software_trigger  (software_trigger),
    .snapshot_received (snapshot_received),
    .time_value        (time_value),
    .time_valid        (time_valid),
    .tile_take         (tile_take),
    .tile_skip         (tile_skip),
    .in_flight         (in_flight),
    .take_time         (take_time),
    .take_time_valid   (take_time_valid),
    .take_number       (take_number),
    .snap_count        (snap_count),
    .skip_count        (skip_count),
    .skip_event        (skip_event)
  );

  // tiles, chained tile 0 to tile 7, tile 0 fed idle
  logic        ring_valid  [9];
  logic        ring_last   [9];
  logic [63:0] ring_data   [9];
  logic        ring_credit [1:8];

  assign ring_valid[0] = 1'b0;
  assign ring_last[0] = 1'b0;
  assign ring_data[0] = 64'd0;

  pmu_tile u_tile0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ev_inc          (ev_inc[255:0]),
    .trig            (tile_take[0]),
    .trig_skip       (tile_skip[0]),
    .cfg_sel         (tile_cfg_sel[0]),
    .cfg_wr          (tile_cfg_wr[0]),
    .cfg_addr        (tile_cfg_addr[0]),
    .cfg_wdata       (tile_cfg_wdata[0]),
    .cfg_rdata       (tile_cfg_rdata[0]),
    .tile_id         (3'd0),
    .ring_in_valid   (ring_valid[0]),
    .ring_in_last    (ring_last[0]),
    .ring_in_data    (ring_data[0]),
    .ring_in_credit  (),
    .ring_out_valid  (ring_valid[1]),
    .ring_out_last   (ring_last[1]),
    .ring_out_data   (ring_data[1]),
    .ring_out_credit (ring_credit[1]),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  pmu_tile u_tile1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ev_inc          (ev_inc[511:256]),
    .trig            (tile_take[1]),
    .trig_skip       (tile_skip[1]),
    .cfg_sel         (tile_cfg_sel[1]),
    .cfg_wr          (tile_cfg_wr[1]),
    .cfg_addr        (tile_cfg_addr[1]),
    .cfg_wdata       (tile_cfg_wdata[1]),
    .cfg_rdata       (tile_cfg_rdata[1]),
    .tile_id         (3'd1),
    .ring_in_valid   (ring_valid[1]),
    .ring_in_last    (ring_last[1]),
    .ring_in_data    (ring_data[1]),
    .ring_in_credit  (ring_credit[1]),
    .ring_out_valid  (ring_valid[2]),
    .ring_out_last   (ring_last[2]),
    .ring_out_data   (ring_data[2]),
    .ring_out_credit (ring_credit[2]),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  pmu_tile u_tile2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ev_inc          (ev_inc[767:512]),
    .trig            (tile_take[2]),
    .trig_skip       (tile_skip[2]),
    .cfg_sel         (tile_cfg_sel[2]),
    .cfg_wr          (tile_cfg_wr[2]),
    .cfg_addr        (tile_cfg_addr[2]),
    .cfg_wdata       (tile_cfg_wdata[2]),
    .cfg_rdata       (tile_cfg_rdata[2]),
    .tile_id         (3'd2),
    .ring_in_valid   (ring_valid[2]),
    .ring_in_last    (ring_last[2]),
    .ring_in_data    (ring_data[2]),
    .ring_in_credit  (ring_credit[2]),
    .ring_out_valid  (ring_valid[3]),
    .ring_out_last   (ring_last[3]),
    .ring_out_data   (ring_data[3]),
    .ring_out_credit (ring_credit[3]),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  pmu_tile u_tile3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ev_inc          (ev_inc[1023:768]),
    .trig            (tile_take[3]),
    .trig_skip       (tile_skip[3]),
    .cfg_sel         (tile_cfg_sel[3]),
    .cfg_wr          (tile_cfg_wr[3]),
    .cfg_addr        (tile_cfg_addr[3]),
    .cfg_wdata       (tile_cfg_wdata[3]),
    .cfg_rdata       (tile_cfg_rdata[3]),
    .tile_id         (3'd3),
    .ring_in_valid   (ring_valid[3]),
    .ring_in_last    (ring_last[3]),
    .ring_in_data    (ring_data[3]),
    .ring_in_credit  (ring_credit[3]),
    .ring_out_valid  (ring_valid[4]),
    .ring_out_last   (ring_last[4]),
    .ring_out_data   (ring_data[4]),
    .ring_out_credit (ring_credit[4]),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  pmu_tile u_tile4 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ev_inc          (ev_inc[1279:1024]),
    .trig            (tile_take[4]),
    .trig_skip       (tile_skip[4]),
    .cfg_sel         (tile_cfg_sel[4]),
    .cfg_wr          (tile_cfg_wr[4]),
    .cfg_addr        (tile_cfg_addr[4]),
    .cfg_wdata       (tile_cfg_wdata[4]),
    .cfg_rdata       (tile_cfg_rdata[4]),
    .tile_id         (3'd4),
    .ring_in_valid   (ring_valid[4]),
    .ring_in_last    (ring_last[4]),
    .ring_in_data    (ring_data[4]),
    .ring_in_credit  (ring_credit[4]),
    .ring_out_valid  (ring_valid[5]),
    .ring_out_last   (ring_last[5]),
    .ring_out_data   (ring_data[5]),
    .ring_out_credit (ring_credit[5]),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  pmu_tile u_tile5 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ev_inc          (ev_inc[1535:1280]),
    .trig            (tile_take[5]),
    .trig_skip       (tile_skip[5]),
    .cfg_sel         (tile_cfg_sel[5]),
    .cfg_wr          (tile_cfg_wr[5]),
    .cfg_addr        (tile_cfg_addr[5]),
    .cfg_wdata       (tile_cfg_wdata[5]),
    .cfg_rdata       (tile_cfg_rdata[5]),
    .tile_id         (3'd5),
    .ring_in_valid   (ring_valid[5]),
    .ring_in_last    (ring_last[5]),
    .ring_in_data    (ring_data[5]),
    .ring_in_credit  (ring_credit[5]),
    .ring_out_valid  (ring_valid[6]),
    .ring_out_last   (ring_last[6]),
    .ring_out_data   (ring_data[6]),
    .ring_out_credit (ring_credit[6]),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  pmu_tile u_tile6 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ev_inc          (ev_inc[1791:1536]),
    .trig            (tile_take[6]),
    .trig_skip       (tile_skip[6]),
    .cfg_sel         (tile_cfg_sel[6]),
    .cfg_wr          (tile_cfg_wr[6]),
    .cfg_addr        (tile_cfg_addr[6]),
    .cfg_wdata       (tile_cfg_wdata[6]),
    .cfg_rdata       (tile_cfg_rdata[6]),
    .tile_id         (3'd6),
    .ring_in_valid   (ring_valid[6]),
    .ring_in_last    (ring_last[6]),
    .ring_in_data    (ring_data[6]),
    .ring_in_credit  (ring_credit[6]),
    .ring_out_valid  (ring_valid[7]),
    .ring_out_last   (ring_last[7]),
    .ring_out_data   (ring_data[7]),
    .ring_out_credit (ring_credit[7]),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  pmu_tile u_tile7 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ev_inc          (ev_inc[2047:1792]),
    .trig            (tile_take[7]),
    .trig_skip       (tile_skip[7]),
    .cfg_sel         (tile_cfg_sel[7]),
    .cfg_wr          (tile_cfg_wr[7]),
    .cfg_addr        (tile_cfg_addr[7]),
    .cfg_wdata       (tile_cfg_wdata[7]),
    .cfg_rdata       (tile_cfg_rdata[7]),
    .tile_id         (3'd7),
    .ring_in_valid   (ring_valid[7]),
    .ring_in_last    (ring_last[7]),
    .ring_in_data    (ring_data[7]),
    .ring_in_credit  (ring_credit[7]),
    .ring_out_valid  (ring_valid[8]),
    .ring_out_last   (ring_last[8]),
    .ring_out_data   (ring_data[8]),
    .ring_out_credit (ring_credit[8]),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  // receiver, packer, fifo, writer
  logic         beat_valid;
  logic         beat_last;
  logic [63:0]  beat_data;
  logic         beat_pop;
  logic         record_push;
  logic [255:0] record_data;
  logic         packer_busy;
  logic [7:0]   fifo_count;
  logic         fifo_head_valid;
  logic [255:0] fifo_head_data;
  logic         fifo_pop;

  pmu_ring_rx u_ring_rx (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_valid        (ring_valid[8]),
    .ring_last         (ring_last[8]),
    .ring_data         (ring_data[8]),
    .ring_credit       (ring_credit[8]),
    .beat_valid        (beat_valid),
    .beat_last         (beat_last),
    .beat_data         (beat_data),
    .beat_pop          (beat_pop),
    .snapshot_received (snapshot_received),
    .last_drain        (last_drain)
  );

  pmu_packer u_packer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .beat_pop        (beat_pop),
    .take_time       (take_time),
    .take_time_valid (take_time_valid),
    .take_number     (take_number),
    .fifo_full       (fifo_full),
    .record_push     (record_push),
    .record_data     (record_data),
    .busy            (packer_busy),
    .snapshot_packed (snapshot_event)
  );

  pmu_record_fifo u_record_fifo (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (record_push),
    .push_data  (record_data),
    .full       (fifo_full),
    .empty      (fifo_empty),
    .count      (fifo_count),
    .head_valid (fifo_head_valid),
    .head_data  (fifo_head_data),
    .pop        (fifo_pop)
  );

  pmu_axi_writer u_axi_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .writer_enable   (writer_enable),
    .buf_base        (buf_base),
    .buf_size        (buf_size),
    .rd_ptr          (rd_ptr),
    .config_write    (config_write),
    .size_write      (size_write),
    .flush           (~packer_busy),
    .fifo_count      (fifo_count),
    .fifo_head_valid (fifo_head_valid),
    .fifo_head_data  (fifo_head_data),
    .fifo_pop        (fifo_pop),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .wr_ptr          (wr_ptr),
    .buf_full        (buf_full),
    .error_event     (error_event),
    .error_count     (axi_err_count)
  );

  // chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
