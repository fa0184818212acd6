// Packet buffer top: four slices around a spine of write, read, page and control units.
module pktbuf #(
  parameter int BANKS = pktbuf_config_pkg::BANKS
) (
  input  logic         clk,
  input  logic         rst_n,

  // WRITE PORTS
  input  logic         wr0_tvalid,
  input  logic         wr1_tvalid,
  output logic         wr0_tready,
  output logic         wr1_tready,
  input  logic [511:0] wr0_tdata,
  input  logic [511:0] wr1_tdata,
  input  logic [63:0]  wr0_tkeep,
  input  logic [63:0]  wr1_tkeep,
  input  logic         wr0_tlast,
  input  logic         wr1_tlast,
  input  logic         wr0_tuser,
  input  logic         wr1_tuser,

  // READ PORTS
  output logic         rd0_tvalid,
  output logic         rd1_tvalid,
  output logic [511:0] rd0_tdata,
  output logic [511:0] rd1_tdata,
  output logic [63:0]  rd0_tkeep,
  output logic [63:0]  rd1_tkeep,
  output logic         rd0_tlast,
  output logic         rd1_tlast,
  output logic         rd0_tuser,
  output logic         rd1_tuser,
  input  logic         rd0_credit,
  input  logic         rd1_credit,
  output logic         rd0_credit_ready,
  output logic         rd1_credit_ready,

  // QUEUE MANAGER
  output logic         qm_hnd0_valid,
  output logic         qm_hnd1_valid,
  input  logic         qm_hnd0_ready,
  input  logic         qm_hnd1_ready,
  output logic [8:0]   qm_hnd0_handle,
  output logic [8:0]   qm_hnd1_handle,
  output logic [13:0]  qm_hnd0_length,
  output logic [13:0]  qm_hnd1_length,
  input  logic         qm_req0_valid,
  input  logic         qm_req1_valid,
  output logic         qm_req0_ready,
  output logic         qm_req1_ready,
  input  logic [8:0]   qm_req0_handle,
  input  logic [8:0]   qm_req1_handle,
  input  logic         qm_raise_valid,
  output logic         qm_raise_ready,
  input  logic [8:0]   qm_raise_handle,
  input  logic         qm_release_valid,
  output logic         qm_release_ready,
  input  logic [8:0]   qm_release_handle,

  // CONTROL
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // CORE RESET DISTRIBUTION
  // The slices register their reset pin once more, so the top's own logic takes its reset one stage after the
  // slice pins and every control register of both levels leaves reset at the same edge.
  logic core_reset_sync_n;
  logic core_reset_n_q;
  logic top_reset_n;

  pktbuf_reset_sync u_core_reset (
    .clk          (clk),
    .pin_reset_n  (rst_n),
    .reset_n      (core_reset_sync_n),
    .lead_reset_n ()
  );

  always_ff @(posedge clk) begin
    core_reset_n_q <= core_reset_sync_n;
    top_reset_n <= core_reset_n_q;
  end

  // APB RESETS
  // The pin is sampled on apb_pclk alone, so one decision resets both sides. The core side's copy is released
  // four apb_pclk cycles ahead of the APB side and crosses back to it in time. The APB side still waits for it,
  // so that no request of the APB side can reach a core side that is still in reset.
  logic apb_pin_reset_n;
  logic apb_lead_reset_n;
  logic apb_core_reset_n;
  logic apb_core_active;
  logic apb_reset_n;

  pktbuf_reset_sync u_apb_reset (
    .clk          (apb_pclk),
    .pin_reset_n  (apb_presetn),
    .reset_n      (apb_pin_reset_n),
    .lead_reset_n (apb_lead_reset_n)
  );

  pktbuf_sync #(
    .WIDTH (1)
  ) u_apb_core_reset (
    .clk (clk),
    .d   (apb_lead_reset_n),
    .q   (apb_core_reset_n)
  );

  pktbuf_sync #(
    .WIDTH (1)
  ) u_apb_core_active (
    .clk (apb_pclk),
    .d   (apb_core_reset_n),
    .q   (apb_core_active)
  );

  assign apb_reset_n = apb_pin_reset_n && apb_core_active;

  // CORE READY
  logic init_done;
  logic core_ready;

  always_ff @(posedge clk) begin
    if (!top_reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= init_done;
    end
  end

  // SLICE CONNECTIONS
  logic [1:0][3:0]         wr_slice_valid;
  logic [1:0][9:0]         wr_slice_index;
  logic [1:0][511:0]       wr_slice_data;
  logic [1:0]              wr_east_valid_q [2];     // [engine][slice 1, slice 3]
  logic [1:0][9:0]         wr_east_index_q;
  logic [1:0][511:0]       wr_east_data_q;
  logic [3:0][1:0]         slice_wr_valid;          // [slice][engine]
  logic [3:0][1:0][9:0]    slice_wr_index;
  logic [3:0][1:0][511:0]  slice_wr_data;
  logic [3:0][1:0]         slice_commit;
  logic [1:0][3:0]         wr_commit_q;             // [engine][slice]

  logic [1:0][3:0]         rd_slice_valid;
  logic [1:0][9:0]         rd_slice_index;
  logic [1:0][2:0]         rd_slice_tag;
  logic [3:0][1:0]         slice_grant;
  logic [1:0][3:0]         rd_grant_q;              // [engine][slice]

  logic [3:0][1:0]         slice_out_valid;
  logic [3:0][1:0][2:0]    slice_out_tag;
  logic [3:0][1:0][511:0]  slice_out_data;
  logic [3:0][1:0]         slice_out_error;
  logic [3:0][1:0]         slice_out_corrected;

  logic                    inject_single;
  logic                    inject_double;

  logic [3:0][7:0]         scan_in_stage;           // [slice][chain]
  logic [3:0][7:0]         slice_scan_out;
  logic [3:0][7:0]         scan_out_stage;

  // EAST WRITE REPEATER
  // One register stage in the middle of the spine carries the write buses to slices 1 and 3. Their commits
  // come back one cycle later than the west slices', which the write engines' three credits cover.
  always_ff @(posedge clk) begin
    if (!top_reset_n) begin
      for (int p = 0; p < 2; p++) begin
        wr_east_valid_q[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        wr_east_valid_q[p] <= {wr_slice_valid[p][3], wr_slice_valid[p][1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_east_index_q <= wr_slice_index;
    wr_east_data_q <= wr_slice_data;
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      slice_wr_valid[0][p] = wr_slice_valid[p][0];
      slice_wr_index[0][p] = wr_slice_index[p];
      slice_wr_data[0][p] = wr_slice_data[p];
      slice_wr_valid[2][p] = wr_slice_valid[p][2];
      slice_wr_index[2][p] = wr_slice_index[p];
      slice_wr_data[2][p] = wr_slice_data[p];
      slice_wr_valid[1][p] = wr_east_valid_q[p][0];
      slice_wr_index[1][p] = wr_east_index_q[p];
      slice_wr_data[1][p] = wr_east_data_q[p];
      slice_wr_valid[3][p] = wr_east_valid_q[p][1];
      slice_wr_index[3][p] = wr_east_index_q[p];
      slice_wr_data[3][p] = wr_east_data_q[p];
    end
  end

  // COMMIT AND GRANT REGISTERS
  always_ff @(posedge clk) begin
    if (!top_reset_n) begin
      wr_commit_q <= '0;
      rd_grant_q <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < 4; s++) begin
          wr_commit_q[p][s] <= slice_commit[s][p];
          rd_grant_q[p][s] <= slice_grant[s][p];
        end
      end
    end
  end

  // SLICES
  // A hardened block takes no parameter override, so the slices take their size from the configuration
  // package, as the top does.
  // North-west
  pktbuf_slice u_slice0 (
    .clk               (clk),
    .rst_n             (core_reset_n_q),
    .wr0_valid         (slice_wr_valid[0][0]),
    .wr1_valid         (slice_wr_valid[0][1]),
    .wr0_index         (slice_wr_index[0][0]),
    .wr1_index         (slice_wr_index[0][1]),
    .wr0_data          (slice_wr_data[0][0]),
    .wr1_data          (slice_wr_data[0][1]),
    .wr0_commit        (slice_commit[0][0]),
    .wr1_commit        (slice_commit[0][1]),
    .rd0_valid         (rd_slice_valid[0][0]),
    .rd1_valid         (rd_slice_valid[1][0]),
    .rd0_index         (rd_slice_index[0]),
    .rd1_index         (rd_slice_index[1]),
    .rd0_tag           (rd_slice_tag[0]),
    .rd1_tag           (rd_slice_tag[1]),
    .rd0_grant         (slice_grant[0][0]),
    .rd1_grant         (slice_grant[0][1]),
    .rd0_out_valid     (slice_out_valid[0][0]),
    .rd1_out_valid     (slice_out_valid[0][1]),
    .rd0_out_tag       (slice_out_tag[0][0]),
    .rd1_out_tag       (slice_out_tag[0][1]),
    .rd0_out_data      (slice_out_data[0][0]),
    .rd1_out_data      (slice_out_data[0][1]),
    .rd0_out_error     (slice_out_error[0][0]),
    .rd1_out_error     (slice_out_error[0][1]),
    .rd0_out_corrected (slice_out_corrected[0][0]),
    .rd1_out_corrected (slice_out_corrected[0][1]),
    .inject_single     (inject_single),
    .inject_double     (inject_double),
    .scan_en           (scan_en),
    .scan_in           (scan_in_stage[0]),
    .scan_out          (slice_scan_out[0])
  );

  // North-east
  pktbuf_slice u_slice1 (
    .clk               (clk),
    .rst_n             (core_reset_n_q),
    .wr0_valid         (slice_wr_valid[1][0]),
    .wr1_valid         (slice_wr_valid[1][1]),
    .wr0_index         (slice_wr_index[1][0]),
    .wr1_index         (slice_wr_index[1][1]),
    .wr0_data          (slice_wr_data[1][0]),
    .wr1_data          (slice_wr_data[1][1]),
    .wr0_commit        (slice_commit[1][0]),
    .wr1_commit        (slice_commit[1][1]),
    .rd0_valid         (rd_slice_valid[0][1]),
    .rd1_valid         (rd_slice_valid[1][1]),
    .rd0_index         (rd_slice_index[0]),
    .rd1_index         (rd_slice_index[1]),
    .rd0_tag           (rd_slice_tag[0]),
    .rd1_tag           (rd_slice_tag[1]),
    .rd0_grant         (slice_grant[1][0]),
    .rd1_grant         (slice_grant[1][1]),
    .rd0_out_valid     (slice_out_valid[1][0]),
    .rd1_out_valid     (slice_out_valid[1][1]),
    .rd0_out_tag       (slice_out_tag[1][0]),
    .rd1_out_tag       (slice_out_tag[1][1]),
    .rd0_out_data      (slice_out_data[1][0]),
    .rd1_out_data      (slice_out_data[1][1]),
    .rd0_out_error     (slice_out_error[1][0]),
    .rd1_out_error     (slice_out_error[1][1]),
    .rd0_out_corrected (slice_out_corrected[1][0]),
    .rd1_out_corrected (slice_out_corrected[1][1]),
    .inject_single     (inject_single),
    .inject_double     (inject_double),
    .scan_en           (scan_en),
    .scan_in           (scan_in_stage[1]),
    .scan_out          (slice_scan_out[1])
  );

  // South-west
  pktbuf_slice u_slice2 (
    .clk               (clk),
    .rst_n             (core_reset_n_q),
    .wr0_valid         (slice_wr_valid[2][0]),
    .wr1_valid         (slice_wr_valid[2][1]),
    .wr0_index         (slice_wr_index[2][0]),
    .wr1_index         (slice_wr_index[2][1]),
    .wr0_data          (slice_wr_data[2][0]),
    .wr1_data          (slice_wr_data[2][1]),
    .wr0_commit        (slice_commit[2][0]),
    .wr1_commit        (slice_commit[2][1]),
    .rd0_valid         (rd_slice_valid[0][2]),
    .rd1_valid         (rd_slice_valid[1][2]),
    .rd0_index         (rd_slice_index[0]),
    .rd1_index         (rd_slice_index[1]),
    .rd0_tag           (rd_slice_tag[0]),
    .rd1_tag           (rd_slice_tag[1]),
    .rd0_grant         (slice_grant[2][0]),
    .rd1_grant         (slice_grant[2][1]),
    .rd0_out_valid     (slice_out_valid[2][0]),
    .rd1_out_valid     (slice_out_valid[2][1]),
    .rd0_out_tag       (slice_out_tag[2][0]),
    .rd1_out_tag       (slice_out_tag[2][1]),
    .rd0_out_data      (slice_out_data[2][0]),
    .rd1_out_data      (slice_out_data[2][1]),
    .rd0_out_error     (slice_out_error[2][0]),
    .rd1_out_error     (slice_out_error[2][1]),
    .rd0_out_corrected (slice_out_corrected[2][0]),
    .rd1_out_corrected (slice_out_corrected[2][1]),
    .inject_single     (inject_single),
    .inject_double     (inject_double),
    .scan_en           (scan_en),
    .scan_in           (scan_in_stage[2]),
    .scan_out          (slice_scan_out[2])
  );

  // South-east
  pktbuf_slice u_slice3 (
    .clk               (clk),
    .rst_n             (core_reset_n_q),
    .wr0_valid         (slice_wr_valid[3][0]),
    .wr1_valid         (slice_wr_valid[3][1]),
    .wr0_index         (slice_wr_index[3][0]),
    .wr1_index         (slice_wr_index[3][1]),
    .wr0_data          (slice_wr_data[3][0]),
    .wr1_data          (slice_wr_data[3][1]),
    .wr0_commit        (slice_commit[3][0]),
    .wr1_commit        (slice_commit[3][1]),
    .rd0_valid         (rd_slice_valid[0][3]),
    .rd1_valid         (rd_slice_valid[1][3]),
    .rd0_index         (rd_slice_index[0]),
    .rd1_index         (rd_slice_index[1]),
    .rd0_tag           (rd_slice_tag[0]),
    .rd1_tag           (rd_slice_tag[1]),
    .rd0_grant         (slice_grant[3][0]),
    .rd1_grant         (slice_grant[3][1]),
    .rd0_out_valid     (slice_out_valid[3][0]),
    .rd1_out_valid     (slice_out_valid[3][1]),
    .rd0_out_tag       (slice_out_tag[3][0]),
    .rd1_out_tag       (slice_out_tag[3][1]),
    .rd0_out_data      (slice_out_data[3][0]),
    .rd1_out_data      (slice_out_data[3][1]),
    .rd0_out_error     (slice_out_error[3][0]),
    .rd1_out_error     (slice_out_error[3][1]),
    .rd0_out_corrected (slice_out_corrected[3][0]),
    .rd1_out_corrected (slice_out_corrected[3][1]),
    .inject_single     (inject_single),
    .inject_double     (inject_double),
    .scan_en           (scan_en),
    .scan_in           (scan_in_stage[3]),
    .scan_out          (slice_scan_out[3])
  );

  // SCAN STAGES
  // Each slice chain is one flop longer at each end. The south-edge pins are too far from the slices for the
  // scan budget, so every slice chain is registered on its way in and on its way out. These plain registers
  // stay out of the top's own chains, which are stitched after placement and tied low until then.
  always_ff @(posedge clk) begin
    scan_in_stage <= scan_in[39:8];
    scan_out_stage <= slice_scan_out;
  end

  assign scan_out[39:8] = scan_out_stage;
  assign scan_out[7:0] = '0;

  // PAGE ALLOCATOR
  logic [1:0]      page_valid;
  logic [1:0]      page_ready;
  logic [1:0][8:0] page_number;
  logic [1:0]      free_valid;
  logic [1:0][8:0] free_page;
  logic [9:0]      free_pages;

  pktbuf_page_alloc #(
    .BANKS (BANKS)
  ) u_page_alloc (
    .clk          (clk),
    .rst_n        (top_reset_n),
    .grant0_valid (page_valid[0]),
    .grant0_ready (page_ready[0]),
    .grant0_page  (page_number[0]),
    .grant1_valid (page_valid[1]),
    .grant1_ready (page_ready[1]),
    .grant1_page  (page_number[1]),
    .free0_valid  (free_valid[0]),
    .free0_page   (free_page[0]),
    .free1_valid  (free_valid[1]),
    .free1_page   (free_page[1]),
    .free_pages   (free_pages)
  );

  // WRITE ENGINES
  logic [1:0]        row_wr_valid;
  logic [1:0]        row_wr_ready;
  logic [1:0][8:0]   row_wr_handle;
  logic [1:0][4:0]   row_wr_count;
  logic [1:0][13:0]  row_wr_length;
  logic [1:0][161:0] row_wr_pages;
  logic [1:0]        count_init_valid;
  logic [1:0]        count_init_ready;
  logic [1:0][8:0]   count_init_handle;
  logic [1:0]        drop_valid;
  logic [1:0]        drop_ready;
  logic [1:0][8:0]   drop_handle;
  logic [1:0]        oversize_drop;
  logic [1:0]        framing_drop;
  logic [1:0]        hnd_valid;
  logic [1:0]        hnd_ready;
  logic [1:0][8:0]   hnd_handle;
  logic [1:0][13:0]  hnd_length;

  pktbuf_wr_engine u_wr_engine0 (
    .clk            (clk),
    .rst_n          (top_reset_n),
    .core_ready     (core_ready),
    .wr_tvalid      (wr0_tvalid),
    .wr_tready      (wr0_tready),
    .wr_tdata       (wr0_tdata),
    .wr_tkeep       (wr0_tkeep),
    .wr_tlast       (wr0_tlast),
    .wr_tuser       (wr0_tuser),
    .page_valid     (page_valid[0]),
    .page_ready     (page_ready[0]),
    .page_number    (page_number[0]),
    .slice_wr_valid (wr_slice_valid[0]),
    .slice_wr_index (wr_slice_index[0]),
    .slice_wr_data  (wr_slice_data[0]),
    .slice_commit   (wr_commit_q[0]),
    .row_valid      (row_wr_valid[0]),
    .row_ready      (row_wr_ready[0]),
    .row_handle     (row_wr_handle[0]),
    .row_count      (row_wr_count[0]),
    .row_length     (row_wr_length[0]),
    .row_pages      (row_wr_pages[0]),
    .init_valid     (count_init_valid[0]),
    .init_ready     (count_init_ready[0]),
    .init_handle    (count_init_handle[0]),
    .hnd_valid      (hnd_valid[0]),
    .hnd_ready      (hnd_ready[0]),
    .hnd_handle     (hnd_handle[0]),
    .hnd_length     (hnd_length[0]),
    .drop_valid     (drop_valid[0]),
    .drop_ready     (drop_ready[0]),
    .drop_handle    (drop_handle[0]),
    .oversize_drop  (oversize_drop[0]),
    .framing_drop   (framing_drop[0])
  );

  pktbuf_wr_engine u_wr_engine1 (
    .clk            (clk),
    .rst_n          (top_reset_n),
    .core_ready     (core_ready),
    .wr_tvalid      (wr1_tvalid),
    .wr_tready      (wr1_tready),
    .wr_tdata       (wr1_tdata),
    .wr_tkeep       (wr1_tkeep),
    .wr_tlast       (wr1_tlast),
    .wr_tuser       (wr1_tuser),
    .page_valid     (page_valid[1]),
    .page_ready     (page_ready[1]),
    .page_number    (page_number[1]),
    .slice_wr_valid (wr_slice_valid[1]),
    .slice_wr_index (wr_slice_index[1]),
    .slice_wr_data  (wr_slice_data[1]),
    .slice_commit   (wr_commit_q[1]),
    .row_valid      (row_wr_valid[1]),
    .row_ready      (row_wr_ready[1]),
    .row_handle     (row_wr_handle[1]),
    .row_count      (row_wr_count[1]),
    .row_length     (row_wr_length[1]),
    .row_pages      (row_wr_pages[1]),
    .init_valid     (count_init_valid[1]),
    .init_ready     (count_init_ready[1]),
    .init_handle    (count_init_handle[1]),
    .hnd_valid      (hnd_valid[1]),
    .hnd_ready      (hnd_ready[1]),
    .hnd_handle     (hnd_handle[1]),
    .hnd_length     (hnd_length[1]),
    .drop_valid     (drop_valid[1]),
    .drop_ready     (drop_ready[1]),
    .drop_handle    (drop_handle[1]),
    .oversize_drop  (oversize_drop[1]),
    .framing_drop   (framing_drop[1])
  );

  // PUBLISH STAGE
  // The queue manager's ready arrives late from the north edge, so it reaches only the pin registers, which it
  // holds or advances, and never the write engines. They take the skid entry's state as their ready instead. A
  // handle goes from an engine straight to the pins when these are free, and into the skid entry when they hold.
  logic [1:0]       publish_valid;
  logic [1:0]       publish_ready;
  logic [1:0][8:0]  publish_handle;
  logic [1:0][13:0] publish_length;
  logic [1:0]       publish_open;            // pin registers take a handle at this edge
  logic [1:0]       skid_valid;
  logic [1:0][8:0]  skid_handle;
  logic [1:0][13:0] skid_length;
  logic [1:0]       hnd_push;

  assign publish_ready = {qm_hnd1_ready, qm_hnd0_ready};
  assign publish_open = ~publish_valid | publish_ready;
  assign hnd_ready = ~skid_valid;
  assign hnd_push = hnd_valid & hnd_ready;

  always_ff @(posedge clk) begin
    if (!top_reset_n) begin
      publish_valid <= '0;
      skid_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        publish_valid[p] <= !publish_open[p] || skid_valid[p] || hnd_push[p];
        skid_valid[p] <= !publish_open[p] && (skid_valid[p] || hnd_push[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (hnd_push[p]) begin
        skid_handle[p] <= hnd_handle[p];
        skid_length[p] <= hnd_length[p];
      end
      if (publish_open[p]) begin
        publish_handle[p] <= skid_valid[p] ? skid_handle[p] : hnd_handle[p];
        publish_length[p] <= skid_valid[p] ? skid_length[p] : hnd_length[p];
      end
    end
  end

  assign qm_hnd0_valid = publish_valid[0];
  assign qm_hnd1_valid = publish_valid[1];
  assign qm_hnd0_handle = publish_handle[0];
  assign qm_hnd1_handle = publish_handle[1];
  assign qm_hnd0_length = publish_length[0];
  assign qm_hnd1_length = publish_length[1];

  // HANDLE TABLE
  logic [1:0]        row_rd_req_valid;
  logic [1:0]        row_rd_req_ready;
  logic [1:0][8:0]   row_rd_req_handle;
  logic [1:0]        row_rd_resp_valid;
  logic [1:0][13:0]  row_rd_resp_length;
  logic [1:0][161:0] row_rd_resp_pages;
  logic              free_row_req_valid;
  logic              free_row_req_ready;
  logic [8:0]        free_row_req_handle;
  logic              free_row_resp_valid;
  logic [4:0]        free_row_resp_count;
  logic [161:0]      free_row_resp_pages;

  pktbuf_handle_table u_handle_table (
    .clk                 (clk),
    .rst_n               (top_reset_n),
    .wr0_row_valid       (row_wr_valid[0]),
    .wr0_row_ready       (row_wr_ready[0]),
    .wr0_row_handle      (row_wr_handle[0]),
    .wr0_row_count       (row_wr_count[0]),
    .wr0_row_length      (row_wr_length[0]),
    .wr0_row_pages       (row_wr_pages[0]),
    .wr1_row_valid       (row_wr_valid[1]),
    .wr1_row_ready       (row_wr_ready[1]),
    .wr1_row_handle      (row_wr_handle[1]),
    .wr1_row_count       (row_wr_count[1]),
    .wr1_row_length      (row_wr_length[1]),
    .wr1_row_pages       (row_wr_pages[1]),
    .rd0_row_req_valid   (row_rd_req_valid[0]),
    .rd0_row_req_ready   (row_rd_req_ready[0]),
    .rd0_row_req_handle  (row_rd_req_handle[0]),
    .rd0_row_resp_valid  (row_rd_resp_valid[0]),
    .rd0_row_resp_count  (),
    .rd0_row_resp_length (row_rd_resp_length[0]),
    .rd0_row_resp_pages  (row_rd_resp_pages[0]),
    .rd1_row_req_valid   (row_rd_req_valid[1]),
    .rd1_row_req_ready   (row_rd_req_ready[1]),
    .rd1_row_req_handle  (row_rd_req_handle[1]),
    .rd1_row_resp_valid  (row_rd_resp_valid[1]),
    .rd1_row_resp_count  (),
    .rd1_row_resp_length (row_rd_resp_length[1]),
    .rd1_row_resp_pages  (row_rd_resp_pages[1]),
    .free_row_req_valid  (free_row_req_valid),
    .free_row_req_ready  (free_row_req_ready),
    .free_row_req_handle (free_row_req_handle),
    .free_row_resp_valid (free_row_resp_valid),
    .free_row_resp_count (free_row_resp_count),
    .free_row_resp_pages (free_row_resp_pages)
  );

  // REFERENCE COUNTS
  logic       zero_valid;
  logic       zero_ready;
  logic [8:0] zero_handle;

  pktbuf_refcount u_refcount (
    .clk            (clk),
    .rst_n          (top_reset_n),
    .core_ready     (core_ready),
    .init_done      (init_done),
    .init0_valid    (count_init_valid[0]),
    .init0_ready    (count_init_ready[0]),
    .init0_handle   (count_init_handle[0]),
    .init1_valid    (count_init_valid[1]),
    .init1_ready    (count_init_ready[1]),
    .init1_handle   (count_init_handle[1]),
    .raise_valid    (qm_raise_valid),
    .raise_ready    (qm_raise_ready),
    .raise_handle   (qm_raise_handle),
    .release_valid  (qm_release_valid),
    .release_ready  (qm_release_ready),
    .release_handle (qm_release_handle),
    .zero_valid     (zero_valid),
    .zero_ready     (zero_ready),
    .zero_handle    (zero_handle)
  );

  // FREE ENGINE
  logic [1:0][2:0]  busy_valid;
  logic [1:0][26:0] busy_handle;

  pktbuf_free_engine u_free_engine (
    .clk             (clk),
    .rst_n           (top_reset_n),
    .zero_valid      (zero_valid),
    .zero_ready      (zero_ready),
    .zero_handle     (zero_handle),
    .drop0_valid     (drop_valid[0]),
    .drop0_ready     (drop_ready[0]),
    .drop0_handle    (drop_handle[0]),
    .drop1_valid     (drop_valid[1]),
    .drop1_ready     (drop_ready[1]),
    .drop1_handle    (drop_handle[1]),
    .rd0_busy_valid  (busy_valid[0]),
    .rd0_busy_handle (busy_handle[0]),
    .rd1_busy_valid  (busy_valid[1]),
    .rd1_busy_handle (busy_handle[1]),
    .row_req_valid   (free_row_req_valid),
    .row_req_ready   (free_row_req_ready),
    .row_req_handle  (free_row_req_handle),
    .row_resp_valid  (free_row_resp_valid),
    .row_resp_count  (free_row_resp_count),
    .row_resp_pages  (free_row_resp_pages),
    .free0_valid     (free_valid[0]),
    .free0_page      (free_page[0]),
    .free1_valid     (free_valid[1]),
    .free1_page      (free_page[1])
  );

  // READ ENGINES AND READ RETURNS
  logic [1:0]      credit_q;
  logic [1:0]      line_valid;
  logic [1:0]      line_last;
  logic [1:0][6:0] line_bytes;
  logic [1:0]      line_delivered;
  logic [1:0]      line_corrected;
  logic [1:0]      line_uncorrectable;

  // A credit counts only if the edge that samples it also sees credit_ready high, so the pin register takes
  // the qualified credit and the engine counts it as it stands.
  always_ff @(posedge clk) begin
    if (!top_reset_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= {rd1_credit && rd1_credit_ready, rd0_credit && rd0_credit_ready};
    end
  end

  pktbuf_rd_engine u_rd_engine0 (
    .clk             (clk),
    .rst_n           (top_reset_n),
    .core_ready      (core_ready),
    .qm_req_valid    (qm_req0_valid),
    .qm_req_ready    (qm_req0_ready),
    .qm_req_handle   (qm_req0_handle),
    .egress_credit   (credit_q[0]),
    .credit_ready    (rd0_credit_ready),
    .row_req_valid   (row_rd_req_valid[0]),
    .row_req_ready   (row_rd_req_ready[0]),
    .row_req_handle  (row_rd_req_handle[0]),
    .row_resp_valid  (row_rd_resp_valid[0]),
    .row_resp_length (row_rd_resp_length[0]),
    .row_resp_pages  (row_rd_resp_pages[0]),
    .slice_rd_valid  (rd_slice_valid[0]),
    .slice_rd_index  (rd_slice_index[0]),
    .slice_rd_tag    (rd_slice_tag[0]),
    .slice_grant     (rd_grant_q[0]),
    .line_valid      (line_valid[0]),
    .line_last       (line_last[0]),
    .line_bytes      (line_bytes[0]),
    .line_delivered  (line_delivered[0]),
    .busy_valid      (busy_valid[0]),
    .busy_handle     (busy_handle[0])
  );

  pktbuf_rd_engine u_rd_engine1 (
    .clk             (clk),
    .rst_n           (top_reset_n),
    .core_ready      (core_ready),
    .qm_req_valid    (qm_req1_valid),
    .qm_req_ready    (qm_req1_ready),
    .qm_req_handle   (qm_req1_handle),
    .egress_credit   (credit_q[1]),
    .credit_ready    (rd1_credit_ready),
    .row_req_valid   (row_rd_req_valid[1]),
    .row_req_ready   (row_rd_req_ready[1]),
    .row_req_handle  (row_rd_req_handle[1]),
    .row_resp_valid  (row_rd_resp_valid[1]),
    .row_resp_length (row_rd_resp_length[1]),
    .row_resp_pages  (row_rd_resp_pages[1]),
    .slice_rd_valid  (rd_slice_valid[1]),
    .slice_rd_index  (rd_slice_index[1]),
    .slice_rd_tag    (rd_slice_tag[1]),
    .slice_grant     (rd_grant_q[1]),
    .line_valid      (line_valid[1]),
    .line_last       (line_last[1]),
    .line_bytes      (line_bytes[1]),
    .line_delivered  (line_delivered[1]),
    .busy_valid      (busy_valid[1]),
    .busy_handle     (busy_handle[1])
  );

  logic [1:0][3:0]        lane_valid;
  logic [1:0][3:0][2:0]   lane_tag;
  logic [1:0][3:0][511:0] lane_data;
  logic [1:0][3:0]        lane_error;
  logic [1:0][3:0]        lane_corrected;

  // READ LANE REPEATERS
  // Every lane passes one register in the spine, which takes the read pipeline's spare cycle. The west slices'
  // lanes cross the spine to the read returns at its east end, and missed setup there in one cycle. The east
  // lanes get the same stage, so that all lanes keep equal latency and the realignment bound holds.
  always_ff @(posedge clk) begin
    if (!top_reset_n) begin
      lane_valid <= '0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        for (int s = 0; s < 4; s++) begin
          lane_valid[q][s] <= slice_out_valid[s][q];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int s = 0; s < 4; s++) begin
        lane_tag[q][s] <= slice_out_tag[s][q];
        lane_data[q][s] <= slice_out_data[s][q];
        lane_error[q][s] <= slice_out_error[s][q];
        lane_corrected[q][s] <= slice_out_corrected[s][q];
      end
    end
  end

  pktbuf_rd_return u_rd_return0 (
    .clk                (clk),
    .rst_n              (top_reset_n),
    .lane_valid         (lane_valid[0]),
    .lane_tag           (lane_tag[0]),
    .lane_data          (lane_data[0]),
    .lane_error         (lane_error[0]),
    .lane_corrected     (lane_corrected[0]),
    .line_valid         (line_valid[0]),
    .line_last          (line_last[0]),
    .line_bytes         (line_bytes[0]),
    .line_delivered     (line_delivered[0]),
    .rd_tvalid          (rd0_tvalid),
    .rd_tdata           (rd0_tdata),
    .rd_tkeep           (rd0_tkeep),
    .rd_tlast           (rd0_tlast),
    .rd_tuser           (rd0_tuser),
    .line_corrected     (line_corrected[0]),
    .line_uncorrectable (line_uncorrectable[0])
  );

  pktbuf_rd_return u_rd_return1 (
    .clk                (clk),
    .rst_n              (top_reset_n),
    .lane_valid         (lane_valid[1]),
    .lane_tag           (lane_tag[1]),
    .lane_data          (lane_data[1]),
    .lane_error         (lane_error[1]),
    .lane_corrected     (lane_corrected[1]),
    .line_valid         (line_valid[1]),
    .line_last          (line_last[1]),
    .line_bytes         (line_bytes[1]),
    .line_delivered     (line_delivered[1]),
    .rd_tvalid          (rd1_tvalid),
    .rd_tdata           (rd1_tdata),
    .rd_tkeep           (rd1_tkeep),
    .rd_tlast           (rd1_tlast),
    .rd_tuser           (rd1_tuser),
    .line_corrected     (line_corrected[1]),
    .line_uncorrectable (line_uncorrectable[1])
  );

  // APB REGISTERS
  logic        apb_request;
  logic [2:0]  apb_request_register;
  logic        apb_request_write;
  logic [3:0]  apb_request_data;
  logic        apb_acknowledge;
  logic [31:0] apb_response_data;

  pktbuf_apb_regs #(
    .BANKS (BANKS)
  ) u_apb_regs (
    .apb_pclk         (apb_pclk),
    .apb_reset_n      (apb_reset_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_reset_n     (top_reset_n),
    .request          (apb_request),
    .request_register (apb_request_register),
    .request_write    (apb_request_write),
    .request_data     (apb_request_data),
    .acknowledge      (apb_acknowledge),
    .response_data    (apb_response_data)
  );

  pktbuf_apb_core u_apb_core (
    .clk                (clk),
    .core_reset_n       (top_reset_n),
    .apb_reset_n        (apb_core_reset_n),
    .core_ready         (core_ready),
    .request            (apb_request),
    .request_register   (apb_request_register),
    .request_write      (apb_request_write),
    .request_data       (apb_request_data),
    .acknowledge        (apb_acknowledge),
    .response_data      (apb_response_data),
    .line_corrected     (line_corrected),
    .line_uncorrectable (line_uncorrectable),
    .oversize_drop      (oversize_drop),
    .framing_drop       (framing_drop),
    .free_pages         (free_pages),
    .inject_single      (inject_single),
    .inject_double      (inject_double)
  );

endmodule
