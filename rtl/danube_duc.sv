// Danube-duc carrier combiner

module danube_duc #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // carrier bus
  input  logic         cb_valid,
  output logic         cb_ready,
  input  logic [255:0] cb_data,
  input  logic [3:0]   cb_carrier,
  input  logic [3:0]   cb_block,

  // IFFT link
  input  logic         ifft_rd_req,
  input  logic         ifft_rd_path,
  input  logic [8:0]   ifft_rd_addr,
  output logic [63:0]  ifft_rd_data,
  output logic         ifft_rd_data_valid,
  output logic [1:0]   ifft_block_ready,
  input  logic         ifft_smp_valid,
  input  logic         ifft_smp_path,
  input  logic         ifft_smp_first,
  input  logic [63:0]  ifft_smp_data,

  // sample output
  output logic         smp_valid,
  output logic         smp_path,
  output logic         smp_first,
  output logic [63:0]  smp_data,

  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [12:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [12:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq
);

  localparam int BANKS = 8;
  localparam int QUEUE_DEPTH = 8;
  localparam int ENTRY_BITS = 40;

  // resets
  logic clk_reset_n;
  logic aclk_reset_n;
  logic core_reset_aclk_n;
  logic intake_reset_n;
  logic lanes_reset_n;
  logic scheduler_reset_n;
  logic [7:0] bank_reset_n;
  logic readout_reset_n;
  logic discard_reset_n;
  logic registers_reset_n;

  // configuration and status
  logic [15:0]  carrier_enable;
  logic [15:0]  table_path;
  logic [31:0]  table_size;
  logic [127:0] table_offset;
  logic [127:0] table_mask_base;
  logic         close_request;
  logic         mask_write_valid;
  logic         mask_write_select;
  logic [7:0]   mask_write_address;
  logic [63:0]  mask_write_data;
  logic         mask_write_done;
  logic [15:0]  active;
  logic         block_open;
  logic [3:0]   block_tag;
  logic         close_pending;
  logic         count_inactive;
  logic         count_beyond;
  logic         count_late;
  logic         count_early_close;
  logic         count_read_error;

  // register handshake between aclk and clk
  logic         request_toggle;
  logic         request_write;
  logic [12:0]  request_address;
  logic [31:0]  request_data;
  logic [3:0]   request_strobe;
  logic         response_toggle;
  logic         response_error;
  logic [31:0]  response_data;
  logic         slave_ready;
  logic         register_ready;
  logic         irq_level;

  // intake to mask memory, lanes and mapper
  logic               beat_credit;
  logic               fetch_valid;
  logic [7:0]         fetch_address;
  logic               group_valid;
  logic [1:0]         group_index;
  logic [LANES*32-1:0] group_bins;
  logic [LANES*16-1:0] group_coefficients;
  logic               tag_path;
  logic [1:0]         tag_size;
  logic [7:0]         tag_offset;
  logic [6:0]         tag_beat;
  logic               tag_keep;
  logic               tag_start;
  logic               tag_end;

  // lanes and mapper to scheduler
  logic [LANES*32-1:0] masked_bins;
  logic               map_valid;
  logic [1:0]         map_index;
  logic [23:0]        map_bank;
  logic [47:0]        map_row;
  logic [7:0]         map_half;
  logic               map_path;
  logic               map_keep;
  logic               map_start;
  logic               map_end;

  // scheduler, banks, buffer control and readout
  logic [BANKS-1:0]            enqueue_valid;
  logic [BANKS*ENTRY_BITS-1:0] enqueue_entry;
  logic [BANKS-1:0]            queue_ready;
  logic [1:0]                  fill_state;
  logic                        open_block;
  logic                        close_block;
  logic                        fill_select;
  logic                        sweep_valid;
  logic [7:0]                  sweep_address;
  logic                        swap;
  logic                        bank_ready;
  logic [BANKS-1:0]            bank_busy;
  logic [2*BANKS-1:0]          bank_pending;
  logic [BANKS-1:0]            read_valid;
  logic                        read_path;
  logic [5:0]                  read_row;
  logic [BANKS*64-1:0]         bank_read_data;
  logic [1:0]                  path_done;

  // chains are stitched in the layout
  assign scan_out = '0;

  duc_reset_sync u_clk_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (clk_reset_n)
  );

  duc_reset_sync u_aclk_reset (
    .clk          (aclk),
    .reset_n      (aresetn),
    .test_mode    (test_mode),
    .sync_reset_n (aclk_reset_n)
  );

  duc_reset_sync u_core_reset_aclk (
    .clk          (aclk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_reset_aclk_n)
  );

  // Give each unit a local copy of the clk reset. Each copy asserts at once with
  // rst_n and releases two cycles after u_clk_reset, so all units leave reset at
  // the same edge, and the synchronous reset fans out from a register near the
  // unit instead of one register for the whole die.
  duc_reset_sync u_intake_reset (
    .clk          (clk),
    .reset_n      (clk_reset_n),
    .test_mode    (test_mode),
    .sync_reset_n (intake_reset_n)
  );

  duc_reset_sync u_lanes_reset (
    .clk          (clk),
    .reset_n      (clk_reset_n),
    .test_mode    (test_mode),
    .sync_reset_n (lanes_reset_n)
  );

  duc_reset_sync u_scheduler_reset (
    .clk          (clk),
    .reset_n      (clk_reset_n),
    .test_mode    (test_mode),
    .sync_reset_n (scheduler_reset_n)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank_reset
    duc_reset_sync u_reset (
      .clk          (clk),
      .reset_n      (clk_reset_n),
      .test_mode    (test_mode),
      .sync_reset_n (bank_reset_n[bank])
    );
  end

  duc_reset_sync u_readout_reset (
    .clk          (clk),
    .reset_n      (clk_reset_n),
    .test_mode    (test_mode),
    .sync_reset_n (readout_reset_n)
  );

  duc_reset_sync u_discard_reset (
    .clk          (clk),
    .reset_n      (clk_reset_n),
    .test_mode    (test_mode),
    .sync_reset_n (discard_reset_n)
  );

  duc_reset_sync u_registers_reset (
    .clk          (clk),
    .reset_n      (clk_reset_n),
    .test_mode    (test_mode),
    .sync_reset_n (registers_reset_n)
  );

  duc_intake #(
    .LANES (LANES)
  ) u_intake (
    .clk               (clk),
    .reset_n           (intake_reset_n),
    .test_enable       (scan_en),
    .bank_ready        (bank_ready),
    .cb_valid          (cb_valid),
    .cb_ready          (cb_ready),
    .cb_data           (cb_data),
    .cb_carrier        (cb_carrier),
    .cb_block          (cb_block),
    .carrier_enable    (carrier_enable),
    .table_path        (table_path),
    .table_size        (table_size),
    .table_offset      (table_offset),
    .table_mask_base   (table_mask_base),
    .close_request     (close_request),
    .active            (active),
    .block_open        (block_open),
    .block_tag         (block_tag),
    .close_pending     (close_pending),
    .count_inactive    (count_inactive),
    .count_beyond      (count_beyond),
    .count_late        (count_late),
    .count_early_close (count_early_close),
    .beat_credit       (beat_credit),
    .fetch_valid       (fetch_valid),
    .fetch_address     (fetch_address),
    .group_valid       (group_valid),
    .group_index       (group_index),
    .group_bins        (group_bins),
    .tag_path          (tag_path),
    .tag_size          (tag_size),
    .tag_offset        (tag_offset),
    .tag_beat          (tag_beat),
    .tag_keep          (tag_keep),
    .tag_start         (tag_start),
    .tag_end           (tag_end)
  );

  duc_mask_memory #(
    .LANES (LANES)
  ) u_mask_memory (
    .clk                (clk),
    .reset_n            (lanes_reset_n),
    .test_enable        (scan_en),
    .fetch_valid        (fetch_valid),
    .fetch_address      (fetch_address),
    .group_index        (group_index),
    .group_coefficients (group_coefficients),
    .write_valid        (mask_write_valid),
    .write_select       (mask_write_select),
    .write_address      (mask_write_address),
    .write_data         (mask_write_data),
    .write_done         (mask_write_done)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    duc_mask_lane u_lane (
      .clk         (clk),
      .test_enable (scan_en),
      .valid       (group_valid),
      .bin         (group_bins[lane*32 +: 32]),
      .coefficient (group_coefficients[lane*16 +: 16]),
      .masked      (masked_bins[lane*32 +: 32])
    );
  end

  duc_bin_mapper #(
    .LANES (LANES)
  ) u_mapper (
    .clk         (clk),
    .reset_n     (lanes_reset_n),
    .group_valid (group_valid),
    .group_index (group_index),
    .tag_path    (tag_path),
    .tag_size    (tag_size),
    .tag_offset  (tag_offset),
    .tag_beat    (tag_beat),
    .tag_keep    (tag_keep),
    .tag_start   (tag_start),
    .tag_end     (tag_end),
    .map_valid   (map_valid),
    .map_index   (map_index),
    .map_bank    (map_bank),
    .map_row     (map_row),
    .map_half    (map_half),
    .map_path    (map_path),
    .map_keep    (map_keep),
    .map_start   (map_start),
    .map_end     (map_end)
  );

  duc_bank_scheduler #(
    .LANES      (LANES),
    .BANKS      (BANKS),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_scheduler (
    .clk           (clk),
    .reset_n       (scheduler_reset_n),
    .test_enable   (scan_en),
    .map_valid     (map_valid),
    .map_index     (map_index),
    .map_bank      (map_bank),
    .map_row       (map_row),
    .map_half      (map_half),
    .map_path      (map_path),
    .map_keep      (map_keep),
    .map_start     (map_start),
    .map_end       (map_end),
    .masked_bins   (masked_bins),
    .beat_credit   (beat_credit),
    .enqueue_valid (enqueue_valid),
    .enqueue_entry (enqueue_entry),
    .queue_ready   (queue_ready),
    .fill_state    (fill_state),
    .open_block    (open_block),
    .close_block   (close_block)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    duc_accumulation_bank #(
      .QUEUE_DEPTH (QUEUE_DEPTH),
      .ENTRY_BITS  (ENTRY_BITS)
    ) u_bank (
      .clk           (clk),
      .reset_n       (bank_reset_n[bank]),
      .test_enable   (scan_en),
      .enqueue_valid (enqueue_valid[bank]),
      .enqueue_entry (enqueue_entry[bank*ENTRY_BITS +: ENTRY_BITS]),
      .queue_ready   (queue_ready[bank]),
      .fill_select   (fill_select),
      .sweep_valid   (sweep_valid),
      .sweep_address (sweep_address),
      .read_valid    (read_valid[bank]),
      .read_path     (read_path),
      .read_row      (read_row),
      .read_data     (bank_read_data[bank*64 +: 64]),
      .busy          (bank_busy[bank]),
      .pending       (bank_pending[bank*2 +: 2])
    );
  end

  duc_buffer_control #(
    .BANKS (BANKS)
  ) u_buffer_control (
    .clk           (clk),
    .reset_n       (scheduler_reset_n),
    .bank_busy     (bank_busy),
    .bank_pending  (bank_pending),
    .path_done     (path_done),
    .open_block    (open_block),
    .close_block   (close_block),
    .fill_state    (fill_state),
    .fill_select   (fill_select),
    .sweep_valid   (sweep_valid),
    .sweep_address (sweep_address),
    .swap          (swap),
    .bank_ready    (bank_ready)
  );

  duc_readout #(
    .BANKS (BANKS)
  ) u_readout (
    .clk                (clk),
    .reset_n            (readout_reset_n),
    .bank_ready         (bank_ready),
    .swap               (swap),
    .ifft_rd_req        (ifft_rd_req),
    .ifft_rd_path       (ifft_rd_path),
    .ifft_rd_addr       (ifft_rd_addr),
    .ifft_rd_data       (ifft_rd_data),
    .ifft_rd_data_valid (ifft_rd_data_valid),
    .ifft_block_ready   (ifft_block_ready),
    .read_valid         (read_valid),
    .read_path          (read_path),
    .read_row           (read_row),
    .bank_read_data     (bank_read_data),
    .path_done          (path_done),
    .count_read_error   (count_read_error)
  );

  duc_discard_gate u_discard_gate (
    .clk            (clk),
    .reset_n        (discard_reset_n),
    .bank_ready     (bank_ready),
    .ifft_smp_valid (ifft_smp_valid),
    .ifft_smp_path  (ifft_smp_path),
    .ifft_smp_first (ifft_smp_first),
    .ifft_smp_data  (ifft_smp_data),
    .smp_valid      (smp_valid),
    .smp_path       (smp_path),
    .smp_first      (smp_first),
    .smp_data       (smp_data)
  );

  duc_registers u_registers (
    .clk                (clk),
    .reset_n            (registers_reset_n),
    .test_enable        (scan_en),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .response_toggle    (response_toggle),
    .response_error     (response_error),
    .response_data      (response_data),
    .slave_ready        (slave_ready),
    .register_ready     (register_ready),
    .irq_level          (irq_level),
    .carrier_enable     (carrier_enable),
    .table_path         (table_path),
    .table_size         (table_size),
    .table_offset       (table_offset),
    .table_mask_base    (table_mask_base),
    .close_request      (close_request),
    .mask_write_valid   (mask_write_valid),
    .mask_write_select  (mask_write_select),
    .mask_write_address (mask_write_address),
    .mask_write_data    (mask_write_data),
    .mask_write_done    (mask_write_done),
    .bank_ready         (bank_ready),
    .active             (active),
    .block_open         (block_open),
    .block_tag          (block_tag),
    .close_pending      (close_pending),
    .fill_state         (fill_state),
    .fill_select        (fill_select),
    .block_ready        (ifft_block_ready),
    .swap               (swap),
    .count_inactive     (count_inactive),
    .count_beyond       (count_beyond),
    .count_late         (count_late),
    .count_early_close  (count_early_close),
    .count_read_error   (count_read_error)
  );

  duc_axi_slave u_axi_slave (
    .aclk            (aclk),
    .reset_n         (aclk_reset_n),
    .core_reset_n    (core_reset_aclk_n),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .irq             (irq),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_data   (response_data),
    .slave_ready     (slave_ready),
    .register_ready  (register_ready),
    .irq_level       (irq_level)
  );

endmodule
