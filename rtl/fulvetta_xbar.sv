// Fulvetta-XBAR top level

module fulvetta_xbar
  import xbar_pkg::*;
(
  // clocks, resets and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  // core 0
  input  logic        core0_req_valid,
  output logic        core0_req_ready,
  input  logic [1:0]  core0_req_opcode,
  input  logic [31:0] core0_req_addr,
  input  logic [7:0]  core0_req_id,
  input  logic        core0_wdat_valid,
  output logic        core0_wdat_ready,
  input  logic [71:0] core0_wdat_data,
  output logic        core0_snp_valid,
  input  logic        core0_snp_ready,
  output logic        core0_snp_opcode,
  output logic [26:0] core0_snp_addr,
  input  logic        core0_srsp_valid,
  output logic        core0_srsp_ready,
  input  logic [1:0]  core0_srsp_resp,
  input  logic        core0_srsp_wbuf,
  input  logic [71:0] core0_srsp_data,
  output logic        core0_rsp_valid,
  input  logic        core0_rsp_ready,
  output logic [7:0]  core0_rsp_id,
  output logic        core0_rsp_last,
  output logic        core0_rsp_shared,
  output logic        core0_rsp_dirty,
  output logic        core0_rsp_error,
  output logic [71:0] core0_rsp_data,

  // core 1
  input  logic        core1_req_valid,
  output logic        core1_req_ready,
  input  logic [1:0]  core1_req_opcode,
  input  logic [31:0] core1_req_addr,
  input  logic [7:0]  core1_req_id,
  input  logic        core1_wdat_valid,
  output logic        core1_wdat_ready,
  input  logic [71:0] core1_wdat_data,
  output logic        core1_snp_valid,
  input  logic        core1_snp_ready,
  output logic        core1_snp_opcode,
  output logic [26:0] core1_snp_addr,
  input  logic        core1_srsp_valid,
  output logic        core1_srsp_ready,
  input  logic [1:0]  core1_srsp_resp,
  input  logic        core1_srsp_wbuf,
  input  logic [71:0] core1_srsp_data,
  output logic        core1_rsp_valid,
  input  logic        core1_rsp_ready,
  output logic [7:0]  core1_rsp_id,
  output logic        core1_rsp_last,
  output logic        core1_rsp_shared,
  output logic        core1_rsp_dirty,
  output logic        core1_rsp_error,
  output logic [71:0] core1_rsp_data,

  // core 2
  input  logic        core2_req_valid,
  output logic        core2_req_ready,
  input  logic [1:0]  core2_req_opcode,
  input  logic [31:0] core2_req_addr,
  input  logic [7:0]  core2_req_id,
  input  logic        core2_wdat_valid,
  output logic        core2_wdat_ready,
  input  logic [71:0] core2_wdat_data,
  output logic        core2_snp_valid,
  input  logic        core2_snp_ready,
  output logic        core2_snp_opcode,
  output logic [26:0] core2_snp_addr,
  input  logic        core2_srsp_valid,
  output logic        core2_srsp_ready,
  input  logic [1:0]  core2_srsp_resp,
  input  logic        core2_srsp_wbuf,
  input  logic [71:0] core2_srsp_data,
  output logic        core2_rsp_valid,
  input  logic        core2_rsp_ready,
  output logic [7:0]  core2_rsp_id,
  output logic        core2_rsp_last,
  output logic        core2_rsp_shared,
  output logic        core2_rsp_dirty,
  output logic        core2_rsp_error,
  output logic [71:0] core2_rsp_data,

  // core 3
  input  logic        core3_req_valid,
  output logic        core3_req_ready,
  input  logic [1:0]  core3_req_opcode,
  input  logic [31:0] core3_req_addr,
  input  logic [7:0]  core3_req_id,
  input  logic        core3_wdat_valid,
  output logic        core3_wdat_ready,
  input  logic [71:0] core3_wdat_data,
  output logic        core3_snp_valid,
  input  logic        core3_snp_ready,
  output logic        core3_snp_opcode,
  output logic [26:0] core3_snp_addr,
  input  logic        core3_srsp_valid,
  output logic        core3_srsp_ready,
  input  logic [1:0]  core3_srsp_resp,
  input  logic        core3_srsp_wbuf,
  input  logic [71:0] core3_srsp_data,
  output logic        core3_rsp_valid,
  input  logic        core3_rsp_ready,
  output logic [7:0]  core3_rsp_id,
  output logic        core3_rsp_last,
  output logic        core3_rsp_shared,
  output logic        core3_rsp_dirty,
  output logic        core3_rsp_error,
  output logic [71:0] core3_rsp_data,

  // target 0
  output logic        tgt0_req_valid,
  output logic        tgt0_req_write,
  output logic [26:0] tgt0_req_addr,
  output logic [7:0]  tgt0_req_tag,
  input  logic        tgt0_req_credit,
  output logic        tgt0_wdat_valid,
  output logic [7:0]  tgt0_wdat_tag,
  output logic        tgt0_wdat_last,
  output logic [71:0] tgt0_wdat_data,
  input  logic        tgt0_wdat_credit,
  input  logic        tgt0_rsp_valid,
  input  logic [7:0]  tgt0_rsp_tag,
  input  logic        tgt0_rsp_last,
  input  logic [71:0] tgt0_rsp_data,
  output logic        tgt0_rsp_credit,

  // target 1
  output logic        tgt1_req_valid,
  output logic        tgt1_req_write,
  output logic [26:0] tgt1_req_addr,
  output logic [7:0]  tgt1_req_tag,
  input  logic        tgt1_req_credit,
  output logic        tgt1_wdat_valid,
  output logic [7:0]  tgt1_wdat_tag,
  output logic        tgt1_wdat_last,
  output logic [71:0] tgt1_wdat_data,
  input  logic        tgt1_wdat_credit,
  input  logic        tgt1_rsp_valid,
  input  logic [7:0]  tgt1_rsp_tag,
  input  logic        tgt1_rsp_last,
  input  logic [71:0] tgt1_rsp_data,
  output logic        tgt1_rsp_credit,

  // APB and interrupts
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq_corrected,
  output logic        irq_fatal
);

  logic rst_sync_n;
  logic prst_sync_n;
  logic status_rst_n;
  logic copy_rst_first_n;
  logic copy_rst_second_n;
  logic copy_rst_n;

  // partition to center
  logic [PORTS-1:0]                          req_valid;
  logic [PORTS-1:0][1:0]                     req_opcode;
  logic [PORTS-1:0][LINE_W-1:0]              req_addr;
  logic [PORTS-1:0][ID_W-1:0]                req_id;
  logic [PORTS-1:0][SLOT_W-1:0]              req_slot;
  logic [PORTS-1:0]                          srsp_valid;
  logic [PORTS-1:0][1:0]                     srsp_resp;
  logic [PORTS-1:0][1:0]                     srsp_port;
  logic [PORTS-1:0][SLOT_W-1:0]              srsp_slot;
  logic [PORTS-1:0]                          snp_credit;
  logic [PORTS-1:0]                          retire_valid;
  logic [PORTS-1:0][SLOT_W-1:0]              retire_slot;
  logic [PORTS-1:0]                          wdat_valid;
  logic [PORTS-1:0]                          wdat_to_port;
  logic [PORTS-1:0][1:0]                     wdat_dest;
  logic [PORTS-1:0]                          wdat_lane;
  logic [PORTS-1:0][SLOT_W-1:0]              wdat_slot;
  logic [PORTS-1:0][1:0]                     wdat_beat;
  logic [PORTS-1:0]                          wdat_cancel;
  logic [PORTS-1:0][BEAT_W-1:0]              wdat_data;
  logic [PORTS-1:0]                          err_corrected;
  logic [PORTS-1:0]                          err_uncorrected;

  // center to partition
  logic [PORTS-1:0]                          grant;
  logic [PORTS-1:0]                          snp_valid;
  logic [PORTS-1:0]                          snp_opcode;
  logic [PORTS-1:0][LINE_W-1:0]              snp_addr;
  logic [PORTS-1:0][1:0]                     snp_port;
  logic [PORTS-1:0][SLOT_W-1:0]              snp_slot;
  logic [PORTS-1:0]                          snp_target;
  logic [PORTS-1:0][2:0]                     sans_valid;
  logic [PORTS-1:0][2:0][1:0]                sans_resp;
  logic [PORTS-1:0][2:0][SLOT_W-1:0]         sans_slot;
  logic [PORTS-1:0][TARGETS-1:0]             pull_to_port_valid;
  logic [PORTS-1:0][TARGETS-1:0][SLOT_W-1:0] pull_to_port_slot;
  logic [PORTS-1:0]                          wdat_credit;
  logic [PORTS-1:0][TARGETS-1:0]             lane_valid;
  logic [PORTS-1:0][TARGETS-1:0][1:0]        lane_kind;
  logic [PORTS-1:0][TARGETS-1:0][SLOT_W-1:0] lane_slot;
  logic [PORTS-1:0][TARGETS-1:0][1:0]        lane_beat;
  logic [PORTS-1:0][TARGETS-1:0][BEAT_W-1:0] lane_data;

  // granted request
  logic                                      issue_valid;
  logic                                      issue_target;
  logic [TAG_W-1:0]                          issue_tag;
  logic [1:0]                                issue_port;
  logic [SLOT_W-1:0]                         issue_slot;
  logic [ID_W-1:0]                           issue_id;
  logic [LINE_W-1:0]                         issue_line;
  logic [1:0]                                issue_opcode;
  logic [1:0]                                issue_flip;

  // target ports
  logic [TARGETS-1:0]                        req_credit;
  logic [TARGETS-1:0]                        cancel_credit;
  logic [TARGETS-1:0]                        tag_free;
  logic [TARGETS-1:0][TAG_W-1:0]             tag_free_tag;
  logic [TARGETS-1:0]                        tag_corrected;
  logic [TARGETS-1:0]                        tag_fatal;
  logic [TARGETS-1:0]                        pull_valid;
  logic [TARGETS-1:0][1:0]                   pull_port;
  logic [TARGETS-1:0][SLOT_W-1:0]            pull_slot;
  logic [TARGETS-1:0]                        wr_valid;
  logic [TARGETS-1:0][1:0]                   wr_beat;
  logic [TARGETS-1:0]                        wr_cancel;
  logic [TARGETS-1:0][BEAT_W-1:0]            wr_data;
  logic [TARGETS-1:0]                        wr_take;
  logic [TARGETS-1:0]                        wr_active;
  logic [TARGETS-1:0][1:0]                   wr_port;
  logic [TARGETS-1:0]                        ret_valid;
  logic [TARGETS-1:0][1:0]                   ret_port;
  logic [TARGETS-1:0][1:0]                   ret_kind;
  logic [TARGETS-1:0][SLOT_W-1:0]            ret_slot;
  logic [TARGETS-1:0][1:0]                   ret_beat;
  logic [TARGETS-1:0][BEAT_W-1:0]            ret_data;
  logic [TARGETS-1:0]                        ret_taken;

  // tag tables
  logic [TARGETS-1:0]                        read_valid;
  logic [TARGETS-1:0][TAG_W-1:0]             read_tag;
  logic [TARGETS-1:0]                        entry_load;
  logic [TARGETS-1:0][1:0]                   entry_port;
  logic [TARGETS-1:0][SLOT_W-1:0]            entry_slot;
  logic [TARGETS-1:0]                        entry_write;
  logic [TARGETS-1:0]                        entry_corrected;
  logic [TARGETS-1:0]                        entry_fatal;
  logic [TARGETS-1:0]                        ram_write;
  logic [TARGETS-1:0][TAG_W-1:0]             ram_write_tag;
  logic [TARGETS-1:0][31:0]                  ram_write_lo;
  logic [TARGETS-1:0][31:0]                  ram_write_hi;
  logic [TARGETS-1:0]                        ram_read;
  logic [TARGETS-1:0][TAG_W-1:0]             ram_read_tag;
  logic [TARGETS-1:0][31:0]                  ram_read_lo;
  logic [TARGETS-1:0][31:0]                  ram_read_hi;

  // configuration and status
  logic                                      cfg_valid;
  logic [31:0]                               cfg_slot_table;
  logic [LINE_W-1:0]                         cfg_win_mask;
  logic [LINE_W-1:0]                         cfg_win_match;
  logic                                      inject_arm;
  logic                                      inject_target;
  logic                                      inject_double;
  logic                                      inject_done;
  logic                                      clear_valid;
  logic [3:0]                                clear_status;
  logic                                      clear_corrected;
  logic                                      clear_uncorrected;
  logic [3:0]                                status;
  logic [15:0]                               corrected_count;
  logic [15:0]                               uncorrected_count;
  logic [2:0]                                data_error;
  logic [9:0]                                tag_error;
  logic                                      send;
  logic [31:0]                               send_slot_table;
  logic [LINE_W-1:0]                         send_win_mask;
  logic [LINE_W-1:0]                         send_win_match;
  logic                                      send_inject_write;
  logic [2:0]                                send_inject;
  logic [3:0]                                send_clear_status;
  logic                                      send_clear_corrected;
  logic                                      send_clear_uncorrected;
  logic                                      copy_busy;
  logic                                      copy_ready;
  logic                                      copy_reset;
  logic                                      snapshot_valid;
  logic                                      snapshot_cfg_valid;
  logic [31:0]                               snapshot_slot_table;
  logic [LINE_W-1:0]                         snapshot_win_mask;
  logic [LINE_W-1:0]                         snapshot_win_match;
  logic [2:0]                                snapshot_inject;
  logic [3:0]                                snapshot_status;
  logic [15:0]                               snapshot_corrected_count;
  logic [15:0]                               snapshot_uncorrected_count;
  logic [2:0]                                snapshot_data_error;
  logic [9:0]                                snapshot_tag_error;

  // reset synchronizers
  reset_sync u_reset_sync_clk (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(rst_sync_n)
  );

  reset_sync u_reset_sync_pclk (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_sync_n(prst_sync_n)
  );

  // Synchronize rst_n into pclk for the configuration copy's pclk end. Two
  // more synchronizers hold that end in reset for six pclk edges after rst_n
  // rises, so the register block has seen the reset through its own
  // synchronizer before the copy takes a launch again.
  reset_sync u_reset_sync_copy (
    .clk       (pclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(copy_rst_first_n)
  );

  reset_sync u_reset_sync_copy_hold (
    .clk       (pclk),
    .rst_n     (copy_rst_first_n),
    .test_mode (test_mode),
    .rst_sync_n(copy_rst_second_n)
  );

  reset_sync u_reset_sync_copy_release (
    .clk       (pclk),
    .rst_n     (copy_rst_second_n),
    .test_mode (test_mode),
    .rst_sync_n(copy_rst_n)
  );

  // Synchronize presetn into clk as well, so the error status held in the clk
  // domain follows presetn and survives a pulse of rst_n alone.
  reset_sync u_reset_sync_status (
    .clk       (clk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_sync_n(status_rst_n)
  );

  // port agents
  port_agent u_port0 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .core_req_valid      (core0_req_valid),
    .core_req_ready      (core0_req_ready),
    .core_req_opcode     (core0_req_opcode),
    .core_req_addr       (core0_req_addr),
    .core_req_id         (core0_req_id),
    .core_wdat_valid     (core0_wdat_valid),
    .core_wdat_ready     (core0_wdat_ready),
    .core_wdat_data      (core0_wdat_data),
    .core_snp_valid      (core0_snp_valid),
    .core_snp_ready      (core0_snp_ready),
    .core_snp_opcode     (core0_snp_opcode),
    .core_snp_addr       (core0_snp_addr),
    .core_srsp_valid     (core0_srsp_valid),
    .core_srsp_ready     (core0_srsp_ready),
    .core_srsp_resp      (core0_srsp_resp),
    .core_srsp_wbuf      (core0_srsp_wbuf),
    .core_srsp_data      (core0_srsp_data),
    .core_rsp_valid      (core0_rsp_valid),
    .core_rsp_ready      (core0_rsp_ready),
    .core_rsp_id         (core0_rsp_id),
    .core_rsp_last       (core0_rsp_last),
    .core_rsp_shared     (core0_rsp_shared),
    .core_rsp_dirty      (core0_rsp_dirty),
    .core_rsp_error      (core0_rsp_error),
    .core_rsp_data       (core0_rsp_data),
    .xbar_req_valid      (req_valid[0]),
    .xbar_req_opcode     (req_opcode[0]),
    .xbar_req_addr       (req_addr[0]),
    .xbar_req_id         (req_id[0]),
    .xbar_req_slot       (req_slot[0]),
    .xbar_srsp_valid     (srsp_valid[0]),
    .xbar_srsp_resp      (srsp_resp[0]),
    .xbar_srsp_port      (srsp_port[0]),
    .xbar_srsp_slot      (srsp_slot[0]),
    .xbar_snp_credit     (snp_credit[0]),
    .xbar_retire_valid   (retire_valid[0]),
    .xbar_retire_slot    (retire_slot[0]),
    .xbar_wdat_valid     (wdat_valid[0]),
    .xbar_wdat_to_port   (wdat_to_port[0]),
    .xbar_wdat_dest      (wdat_dest[0]),
    .xbar_wdat_lane      (wdat_lane[0]),
    .xbar_wdat_slot      (wdat_slot[0]),
    .xbar_wdat_beat      (wdat_beat[0]),
    .xbar_wdat_cancel    (wdat_cancel[0]),
    .xbar_wdat_data      (wdat_data[0]),
    .xbar_err_corrected  (err_corrected[0]),
    .xbar_err_uncorrected(err_uncorrected[0]),
    .xbar_grant          (grant[0]),
    .xbar_snp_valid      (snp_valid[0]),
    .xbar_snp_opcode     (snp_opcode[0]),
    .xbar_snp_addr       (snp_addr[0]),
    .xbar_snp_port       (snp_port[0]),
    .xbar_snp_slot       (snp_slot[0]),
    .xbar_snp_target     (snp_target[0]),
    .xbar_sans0_valid    (sans_valid[0][0]),
    .xbar_sans0_resp     (sans_resp[0][0]),
    .xbar_sans0_slot     (sans_slot[0][0]),
    .xbar_sans1_valid    (sans_valid[0][1]),
    .xbar_sans1_resp     (sans_resp[0][1]),
    .xbar_sans1_slot     (sans_slot[0][1]),
    .xbar_sans2_valid    (sans_valid[0][2]),
    .xbar_sans2_resp     (sans_resp[0][2]),
    .xbar_sans2_slot     (sans_slot[0][2]),
    .xbar_pull0_valid    (pull_to_port_valid[0][0]),
    .xbar_pull0_slot     (pull_to_port_slot[0][0]),
    .xbar_pull1_valid    (pull_to_port_valid[0][1]),
    .xbar_pull1_slot     (pull_to_port_slot[0][1]),
    .xbar_wdat_credit    (wdat_credit[0]),
    .xbar_lane0_valid    (lane_valid[0][0]),
    .xbar_lane0_kind     (lane_kind[0][0]),
    .xbar_lane0_slot     (lane_slot[0][0]),
    .xbar_lane0_beat     (lane_beat[0][0]),
    .xbar_lane0_data     (lane_data[0][0]),
    .xbar_lane1_valid    (lane_valid[0][1]),
    .xbar_lane1_kind     (lane_kind[0][1]),
    .xbar_lane1_slot     (lane_slot[0][1]),
    .xbar_lane1_beat     (lane_beat[0][1]),
    .xbar_lane1_data     (lane_data[0][1])
  );

  port_agent u_port1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .core_req_valid      (core1_req_valid),
    .core_req_ready      (core1_req_ready),
    .core_req_opcode     (core1_req_opcode),
    .core_req_addr       (core1_req_addr),
    .core_req_id         (core1_req_id),
    .core_wdat_valid     (core1_wdat_valid),
    .core_wdat_ready     (core1_wdat_ready),
    .core_wdat_data      (core1_wdat_data),
    .core_snp_valid      (core1_snp_valid),
    .core_snp_ready      (core1_snp_ready),
    .core_snp_opcode     (core1_snp_opcode),
    .core_snp_addr       (core1_snp_addr),
    .core_srsp_valid     (core1_srsp_valid),
    .core_srsp_ready     (core1_srsp_ready),
    .core_srsp_resp      (core1_srsp_resp),
    .core_srsp_wbuf      (core1_srsp_wbuf),
    .core_srsp_data      (core1_srsp_data),
    .core_rsp_valid      (core1_rsp_valid),
    .core_rsp_ready      (core1_rsp_ready),
    .core_rsp_id         (core1_rsp_id),
    .core_rsp_last       (core1_rsp_last),
    .core_rsp_shared     (core1_rsp_shared),
    .core_rsp_dirty      (core1_rsp_dirty),
    .core_rsp_error      (core1_rsp_error),
    .core_rsp_data       (core1_rsp_data),
    .xbar_req_valid      (req_valid[1]),
    .xbar_req_opcode     (req_opcode[1]),
    .xbar_req_addr       (req_addr[1]),
    .xbar_req_id         (req_id[1]),
    .xbar_req_slot       (req_slot[1]),
    .xbar_srsp_valid     (srsp_valid[1]),
    .xbar_srsp_resp      (srsp_resp[1]),
    .xbar_srsp_port      (srsp_port[1]),
    .xbar_srsp_slot      (srsp_slot[1]),
    .xbar_snp_credit     (snp_credit[1]),
    .xbar_retire_valid   (retire_valid[1]),
    .xbar_retire_slot    (retire_slot[1]),
    .xbar_wdat_valid     (wdat_valid[1]),
    .xbar_wdat_to_port   (wdat_to_port[1]),
    .xbar_wdat_dest      (wdat_dest[1]),
    .xbar_wdat_lane      (wdat_lane[1]),
    .xbar_wdat_slot      (wdat_slot[1]),
    .xbar_wdat_beat      (wdat_beat[1]),
    .xbar_wdat_cancel    (wdat_cancel[1]),
    .xbar_wdat_data      (wdat_data[1]),
    .xbar_err_corrected  (err_corrected[1]),
    .xbar_err_uncorrected(err_uncorrected[1]),
    .xbar_grant          (grant[1]),
    .xbar_snp_valid      (snp_valid[1]),
    .xbar_snp_opcode     (snp_opcode[1]),
    .xbar_snp_addr       (snp_addr[1]),
    .xbar_snp_port       (snp_port[1]),
    .xbar_snp_slot       (snp_slot[1]),
    .xbar_snp_target     (snp_target[1]),
    .xbar_sans0_valid    (sans_valid[1][0]),
    .xbar_sans0_resp     (sans_resp[1][0]),
    .xbar_sans0_slot     (sans_slot[1][0]),
    .xbar_sans1_valid    (sans_valid[1][1]),
    .xbar_sans1_resp     (sans_resp[1][1]),
    .xbar_sans1_slot     (sans_slot[1][1]),
    .xbar_sans2_valid    (sans_valid[1][2]),
    .xbar_sans2_resp     (sans_resp[1][2]),
    .xbar_sans2_slot     (sans_slot[1][2]),
    .xbar_pull0_valid    (pull_to_port_valid[1][0]),
    .xbar_pull0_slot     (pull_to_port_slot[1][0]),
    .xbar_pull1_valid    (pull_to_port_valid[1][1]),
    .xbar_pull1_slot     (pull_to_port_slot[1][1]),
    .xbar_wdat_credit    (wdat_credit[1]),
    .xbar_lane0_valid    (lane_valid[1][0]),
    .xbar_lane0_kind     (lane_kind[1][0]),
    .xbar_lane0_slot     (lane_slot[1][0]),
    .xbar_lane0_beat     (lane_beat[1][0]),
    .xbar_lane0_data     (lane_data[1][0]),
    .xbar_lane1_valid    (lane_valid[1][1]),
    .xbar_lane1_kind     (lane_kind[1][1]),
    .xbar_lane1_slot     (lane_slot[1][1]),
    .xbar_lane1_beat     (lane_beat[1][1]),
    .xbar_lane1_data     (lane_data[1][1])
  );

  port_agent u_port2 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .core_req_valid      (core2_req_valid),
    .core_req_ready      (core2_req_ready),
    .core_req_opcode     (core2_req_opcode),
    .core_req_addr       (core2_req_addr),
    .core_req_id         (core2_req_id),
    .core_wdat_valid     (core2_wdat_valid),
    .core_wdat_ready     (core2_wdat_ready),
    .core_wdat_data      (core2_wdat_data),
    .core_snp_valid      (core2_snp_valid),
    .core_snp_ready      (core2_snp_ready),
    .core_snp_opcode     (core2_snp_opcode),
    .core_snp_addr       (core2_snp_addr),
    .core_srsp_valid     (core2_srsp_valid),
    .core_srsp_ready     (core2_srsp_ready),
    .core_srsp_resp      (core2_srsp_resp),
    .core_srsp_wbuf      (core2_srsp_wbuf),
    .core_srsp_data      (core2_srsp_data),
    .core_rsp_valid      (core2_rsp_valid),
    .core_rsp_ready      (core2_rsp_ready),
    .core_rsp_id         (core2_rsp_id),
    .core_rsp_last       (core2_rsp_last),
    .core_rsp_shared     (core2_rsp_shared),
    .core_rsp_dirty      (core2_rsp_dirty),
    .core_rsp_error      (core2_rsp_error),
    .core_rsp_data       (core2_rsp_data),
    .xbar_req_valid      (req_valid[2]),
    .xbar_req_opcode     (req_opcode[2]),
    .xbar_req_addr       (req_addr[2]),
    .xbar_req_id         (req_id[2]),
    .xbar_req_slot       (req_slot[2]),
    .xbar_srsp_valid     (srsp_valid[2]),
    .xbar_srsp_resp      (srsp_resp[2]),
    .xbar_srsp_port      (srsp_port[2]),
    .xbar_srsp_slot      (srsp_slot[2]),
    .xbar_snp_credit     (snp_credit[2]),
    .xbar_retire_valid   (retire_valid[2]),
    .xbar_retire_slot    (retire_slot[2]),
    .xbar_wdat_valid     (wdat_valid[2]),
    .xbar_wdat_to_port   (wdat_to_port[2]),
    .xbar_wdat_dest      (wdat_dest[2]),
    .xbar_wdat_lane      (wdat_lane[2]),
    .xbar_wdat_slot      (wdat_slot[2]),
    .xbar_wdat_beat      (wdat_beat[2]),
    .xbar_wdat_cancel    (wdat_cancel[2]),
    .xbar_wdat_data      (wdat_data[2]),
    .xbar_err_corrected  (err_corrected[2]),
    .xbar_err_uncorrected(err_uncorrected[2]),
    .xbar_grant          (grant[2]),
    .xbar_snp_valid      (snp_valid[2]),
    .xbar_snp_opcode     (snp_opcode[2]),
    .xbar_snp_addr       (snp_addr[2]),
    .xbar_snp_port       (snp_port[2]),
    .xbar_snp_slot       (snp_slot[2]),
    .xbar_snp_target     (snp_target[2]),
    .xbar_sans0_valid    (sans_valid[2][0]),
    .xbar_sans0_resp     (sans_resp[2][0]),
    .xbar_sans0_slot     (sans_slot[2][0]),
    .xbar_sans1_valid    (sans_valid[2][1]),
    .xbar_sans1_resp     (sans_resp[2][1]),
    .xbar_sans1_slot     (sans_slot[2][1]),
    .xbar_sans2_valid    (sans_valid[2][2]),
    .xbar_sans2_resp     (sans_resp[2][2]),
    .xbar_sans2_slot     (sans_slot[2][2]),
    .xbar_pull0_valid    (pull_to_port_valid[2][0]),
    .xbar_pull0_slot     (pull_to_port_slot[2][0]),
    .xbar_pull1_valid    (pull_to_port_valid[2][1]),
    .xbar_pull1_slot     (pull_to_port_slot[2][1]),
    .xbar_wdat_credit    (wdat_credit[2]),
    .xbar_lane0_valid    (lane_valid[2][0]),
    .xbar_lane0_kind     (lane_kind[2][0]),
    .xbar_lane0_slot     (lane_slot[2][0]),
    .xbar_lane0_beat     (lane_beat[2][0]),
    .xbar_lane0_data     (lane_data[2][0]),
    .xbar_lane1_valid    (lane_valid[2][1]),
    .xbar_lane1_kind     (lane_kind[2][1]),
    .xbar_lane1_slot     (lane_slot[2][1]),
    .xbar_lane1_beat     (lane_beat[2][1]),
    .xbar_lane1_data     (lane_data[2][1])
  );

  port_agent u_port3 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .core_req_valid      (core3_req_valid),
    .core_req_ready      (core3_req_ready),
    .core_req_opcode     (core3_req_opcode),
    .core_req_addr       (core3_req_addr),
    .core_req_id         (core3_req_id),
    .core_wdat_valid     (core3_wdat_valid),
    .core_wdat_ready     (core3_wdat_ready),
    .core_wdat_data      (core3_wdat_data),
    .core_snp_valid      (core3_snp_valid),
    .core_snp_ready      (core3_snp_ready),
    .core_snp_opcode     (core3_snp_opcode),
    .core_snp_addr       (core3_snp_addr),
    .core_srsp_valid     (core3_srsp_valid),
    .core_srsp_ready     (core3_srsp_ready),
    .core_srsp_resp      (core3_srsp_resp),
    .core_srsp_wbuf      (core3_srsp_wbuf),
    .core_srsp_data      (core3_srsp_data),
    .core_rsp_valid      (core3_rsp_valid),
    .core_rsp_ready      (core3_rsp_ready),
    .core_rsp_id         (core3_rsp_id),
    .core_rsp_last       (core3_rsp_last),
    .core_rsp_shared     (core3_rsp_shared),
    .core_rsp_dirty      (core3_rsp_dirty),
    .core_rsp_error      (core3_rsp_error),
    .core_rsp_data       (core3_rsp_data),
    .xbar_req_valid      (req_valid[3]),
    .xbar_req_opcode     (req_opcode[3]),
    .xbar_req_addr       (req_addr[3]),
    .xbar_req_id         (req_id[3]),
    .xbar_req_slot       (req_slot[3]),
    .xbar_srsp_valid     (srsp_valid[3]),
    .xbar_srsp_resp      (srsp_resp[3]),
    .xbar_srsp_port      (srsp_port[3]),
    .xbar_srsp_slot      (srsp_slot[3]),
    .xbar_snp_credit     (snp_credit[3]),
    .xbar_retire_valid   (retire_valid[3]),
    .xbar_retire_slot    (retire_slot[3]),
    .xbar_wdat_valid     (wdat_valid[3]),
    .xbar_wdat_to_port   (wdat_to_port[3]),
    .xbar_wdat_dest      (wdat_dest[3]),
    .xbar_wdat_lane      (wdat_lane[3]),
    .xbar_wdat_slot      (wdat_slot[3]),
    .xbar_wdat_beat      (wdat_beat[3]),
    .xbar_wdat_cancel    (wdat_cancel[3]),
    .xbar_wdat_data      (wdat_data[3]),
    .xbar_err_corrected  (err_corrected[3]),
    .xbar_err_uncorrected(err_uncorrected[3]),
    .xbar_grant          (grant[3]),
    .xbar_snp_valid      (snp_valid[3]),
    .xbar_snp_opcode     (snp_opcode[3]),
    .xbar_snp_addr       (snp_addr[3]),
    .xbar_snp_port       (snp_port[3]),
    .xbar_snp_slot       (snp_slot[3]),
    .xbar_snp_target     (snp_target[3]),
    .xbar_sans0_valid    (sans_valid[3][0]),
    .xbar_sans0_resp     (sans_resp[3][0]),
    .xbar_sans0_slot     (sans_slot[3][0]),
    .xbar_sans1_valid    (sans_valid[3][1]),
    .xbar_sans1_resp     (sans_resp[3][1]),
    .xbar_sans1_slot     (sans_slot[3][1]),
    .xbar_sans2_valid    (sans_valid[3][2]),
    .xbar_sans2_resp     (sans_resp[3][2]),
    .xbar_sans2_slot     (sans_slot[3][2]),
    .xbar_pull0_valid    (pull_to_port_valid[3][0]),
    .xbar_pull0_slot     (pull_to_port_slot[3][0]),
    .xbar_pull1_valid    (pull_to_port_valid[3][1]),
    .xbar_pull1_slot     (pull_to_port_slot[3][1]),
    .xbar_wdat_credit    (wdat_credit[3]),
    .xbar_lane0_valid    (lane_valid[3][0]),
    .xbar_lane0_kind     (lane_kind[3][0]),
    .xbar_lane0_slot     (lane_slot[3][0]),
    .xbar_lane0_beat     (lane_beat[3][0]),
    .xbar_lane0_data     (lane_data[3][0]),
    .xbar_lane1_valid    (lane_valid[3][1]),
    .xbar_lane1_kind     (lane_kind[3][1]),
    .xbar_lane1_slot     (lane_slot[3][1]),
    .xbar_lane1_beat     (lane_beat[3][1]),
    .xbar_lane1_data     (lane_data[3][1])
  );

  // top chains are inserted later
  assign scan_out[19:16] = 4'd0;

  // ordering point
  ordering_point u_ordering_point (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .req_valid     (req_valid),
    .req_opcode    (req_opcode),
    .req_addr      (req_addr),
    .req_id        (req_id),
    .req_slot      (req_slot),
    .grant         (grant),
    .retire_valid  (retire_valid),
    .retire_slot   (retire_slot),
    .snp_credit    (snp_credit),
    .snp_valid     (snp_valid),
    .snp_opcode    (snp_opcode),
    .snp_addr      (snp_addr),
    .snp_port      (snp_port),
    .snp_slot      (snp_slot),
    .snp_target    (snp_target),
    .req_credit    (req_credit),
    .cancel_credit (cancel_credit),
    .tag_free      (tag_free),
    .tag_free_tag  (tag_free_tag),
    .issue_valid   (issue_valid),
    .issue_target  (issue_target),
    .issue_tag     (issue_tag),
    .issue_port    (issue_port),
    .issue_slot    (issue_slot),
    .issue_id      (issue_id),
    .issue_line    (issue_line),
    .issue_opcode  (issue_opcode),
    .issue_flip    (issue_flip),
    .cfg_valid     (cfg_valid),
    .cfg_slot_table(cfg_slot_table),
    .cfg_win_mask  (cfg_win_mask),
    .cfg_win_match (cfg_win_match),
    .inject_arm    (inject_arm),
    .inject_target (inject_target),
    .inject_double (inject_double),
    .inject_done   (inject_done)
  );

  // target ports and tag tables
  target_port #(
    .TARGET(1'b0)
  ) u_target_port0 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .issue_valid    (issue_valid),
    .issue_target   (issue_target),
    .issue_tag      (issue_tag),
    .issue_port     (issue_port),
    .issue_slot     (issue_slot),
    .issue_line     (issue_line),
    .issue_opcode   (issue_opcode),
    .req_credit     (req_credit[0]),
    .cancel_credit  (cancel_credit[0]),
    .tag_free       (tag_free[0]),
    .tag_free_tag   (tag_free_tag[0]),
    .tgt_req_valid  (tgt0_req_valid),
    .tgt_req_write  (tgt0_req_write),
    .tgt_req_addr   (tgt0_req_addr),
    .tgt_req_tag    (tgt0_req_tag),
    .tgt_req_credit (tgt0_req_credit),
    .tgt_wdat_valid (tgt0_wdat_valid),
    .tgt_wdat_tag   (tgt0_wdat_tag),
    .tgt_wdat_last  (tgt0_wdat_last),
    .tgt_wdat_data  (tgt0_wdat_data),
    .tgt_wdat_credit(tgt0_wdat_credit),
    .tgt_rsp_valid  (tgt0_rsp_valid),
    .tgt_rsp_tag    (tgt0_rsp_tag),
    .tgt_rsp_last   (tgt0_rsp_last),
    .tgt_rsp_data   (tgt0_rsp_data),
    .tgt_rsp_credit (tgt0_rsp_credit),
    .pull_valid     (pull_valid[0]),
    .pull_port      (pull_port[0]),
    .pull_slot      (pull_slot[0]),
    .wr_valid       (wr_valid[0]),
    .wr_beat        (wr_beat[0]),
    .wr_cancel      (wr_cancel[0]),
    .wr_data        (wr_data[0]),
    .wr_take        (wr_take[0]),
    .wr_active      (wr_active[0]),
    .wr_port        (wr_port[0]),
    .read_valid     (read_valid[0]),
    .read_tag       (read_tag[0]),
    .entry_load     (entry_load[0]),
    .entry_port     (entry_port[0]),
    .entry_slot     (entry_slot[0]),
    .entry_write    (entry_write[0]),
    .entry_corrected(entry_corrected[0]),
    .entry_fatal    (entry_fatal[0]),
    .ret_valid      (ret_valid[0]),
    .ret_port       (ret_port[0]),
    .ret_kind       (ret_kind[0]),
    .ret_slot       (ret_slot[0]),
    .ret_beat       (ret_beat[0]),
    .ret_data       (ret_data[0]),
    .ret_taken      (ret_taken[0]),
    .tag_corrected  (tag_corrected[0]),
    .tag_fatal      (tag_fatal[0])
  );

  target_port #(
    .TARGET(1'b1)
  ) u_target_port1 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .issue_valid    (issue_valid),
    .issue_target   (issue_target),
    .issue_tag      (issue_tag),
    .issue_port     (issue_port),
    .issue_slot     (issue_slot),
    .issue_line     (issue_line),
    .issue_opcode   (issue_opcode),
    .req_credit     (req_credit[1]),
    .cancel_credit  (cancel_credit[1]),
    .tag_free       (tag_free[1]),
    .tag_free_tag   (tag_free_tag[1]),
    .tgt_req_valid  (tgt1_req_valid),
    .tgt_req_write  (tgt1_req_write),
    .tgt_req_addr   (tgt1_req_addr),
    .tgt_req_tag    (tgt1_req_tag),
    .tgt_req_credit (tgt1_req_credit),
    .tgt_wdat_valid (tgt1_wdat_valid),
    .tgt_wdat_tag   (tgt1_wdat_tag),
    .tgt_wdat_last  (tgt1_wdat_last),
    .tgt_wdat_data  (tgt1_wdat_data),
    .tgt_wdat_credit(tgt1_wdat_credit),
    .tgt_rsp_valid  (tgt1_rsp_valid),
    .tgt_rsp_tag    (tgt1_rsp_tag),
    .tgt_rsp_last   (tgt1_rsp_last),
    .tgt_rsp_data   (tgt1_rsp_data),
    .tgt_rsp_credit (tgt1_rsp_credit),
    .pull_valid     (pull_valid[1]),
    .pull_port      (pull_port[1]),
    .pull_slot      (pull_slot[1]),
    .wr_valid       (wr_valid[1]),
    .wr_beat        (wr_beat[1]),
    .wr_cancel      (wr_cancel[1]),
    .wr_data        (wr_data[1]),
    .wr_take        (wr_take[1]),
    .wr_active      (wr_active[1]),
    .wr_port        (wr_port[1]),
    .read_valid     (read_valid[1]),
    .read_tag       (read_tag[1]),
    .entry_load     (entry_load[1]),
    .entry_port     (entry_port[1]),
    .entry_slot     (entry_slot[1]),
    .entry_write    (entry_write[1]),
    .entry_corrected(entry_corrected[1]),
    .entry_fatal    (entry_fatal[1]),
    .ret_valid      (ret_valid[1]),
    .ret_port       (ret_port[1]),
    .ret_kind       (ret_kind[1]),
    .ret_slot       (ret_slot[1]),
    .ret_beat       (ret_beat[1]),
    .ret_data       (ret_data[1]),
    .ret_taken      (ret_taken[1]),
    .tag_corrected  (tag_corrected[1]),
    .tag_fatal      (tag_fatal[1])
  );

  tag_table #(
    .TARGET(1'b0)
  ) u_tag_table0 (
    .clk            (clk),
    .issue_valid    (issue_valid),
    .issue_target   (issue_target),
    .issue_tag      (issue_tag),
    .issue_port     (issue_port),
    .issue_slot     (issue_slot),
    .issue_id       (issue_id),
    .issue_line     (issue_line),
    .issue_opcode   (issue_opcode),
    .issue_flip     (issue_flip),
    .read_valid     (read_valid[0]),
    .read_tag       (read_tag[0]),
    .entry_load     (entry_load[0]),
    .entry_port     (entry_port[0]),
    .entry_slot     (entry_slot[0]),
    .entry_write    (entry_write[0]),
    .entry_corrected(entry_corrected[0]),
    .entry_fatal    (entry_fatal[0]),
    .ram_write      (ram_write[0]),
    .ram_write_tag  (ram_write_tag[0]),
    .ram_write_lo   (ram_write_lo[0]),
    .ram_write_hi   (ram_write_hi[0]),
    .ram_read       (ram_read[0]),
    .ram_read_tag   (ram_read_tag[0]),
    .ram_read_lo    (ram_read_lo[0]),
    .ram_read_hi    (ram_read_hi[0])
  );

  tag_table #(
    .TARGET(1'b1)
  ) u_tag_table1 (
    .clk            (clk),
    .issue_valid    (issue_valid),
    .issue_target   (issue_target),
    .issue_tag      (issue_tag),
    .issue_port     (issue_port),
    .issue_slot     (issue_slot),
    .issue_id       (issue_id),
    .issue_line     (issue_line),
    .issue_opcode   (issue_opcode),
    .issue_flip     (issue_flip),
    .read_valid     (read_valid[1]),
    .read_tag       (read_tag[1]),
    .entry_load     (entry_load[1]),
    .entry_port     (entry_port[1]),
    .entry_slot     (entry_slot[1]),
    .entry_write    (entry_write[1]),
    .entry_corrected(entry_corrected[1]),
    .entry_fatal    (entry_fatal[1]),
    .ram_write      (ram_write[1]),
    .ram_write_tag  (ram_write_tag[1]),
    .ram_write_lo   (ram_write_lo[1]),
    .ram_write_hi   (ram_write_hi[1]),
    .ram_read       (ram_read[1]),
    .ram_read_tag   (ram_read_tag[1]),
    .ram_read_lo    (ram_read_lo[1]),
    .ram_read_hi    (ram_read_hi[1])
  );

  // tag RAM macros
  sram_tag_wrapper u_tagram0_lo (
    .clk         (clk),
    .write_enable(ram_write[0]),
    .write_addr  (ram_write_tag[0]),
    .write_data  (ram_write_lo[0]),
    .read_enable (ram_read[0]),
    .read_addr   (ram_read_tag[0]),
    .read_data   (ram_read_lo[0])
  );

  sram_tag_wrapper u_tagram0_hi (
    .clk         (clk),
    .write_enable(ram_write[0]),
    .write_addr  (ram_write_tag[0]),
    .write_data  (ram_write_hi[0]),
    .read_enable (ram_read[0]),
    .read_addr   (ram_read_tag[0]),
    .read_data   (ram_read_hi[0])
  );

  sram_tag_wrapper u_tagram1_lo (
    .clk         (clk),
    .write_enable(ram_write[1]),
    .write_addr  (ram_write_tag[1]),
    .write_data  (ram_write_lo[1]),
    .read_enable (ram_read[1]),
    .read_addr   (ram_read_tag[1]),
    .read_data   (ram_read_lo[1])
  );

  sram_tag_wrapper u_tagram1_hi (
    .clk         (clk),
    .write_enable(ram_write[1]),
    .write_addr  (ram_write_tag[1]),
    .write_data  (ram_write_hi[1]),
    .read_enable (ram_read[1]),
    .read_addr   (ram_read_tag[1]),
    .read_data   (ram_read_hi[1])
  );

  // register each pull into the pulled partition
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      pull_to_port_valid <= '0;
      pull_to_port_slot <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        for (int target = 0; target < TARGETS; target++) begin
          pull_to_port_valid[port][target] <= pull_valid[target] && pull_port[target] == 2'(port);
          pull_to_port_slot[port][target] <= pull_slot[target];
        end
      end
    end
  end

  // data crossbar
  data_crossbar u_data_crossbar (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .wdat_valid  (wdat_valid),
    .wdat_to_port(wdat_to_port),
    .wdat_dest   (wdat_dest),
    .wdat_lane   (wdat_lane),
    .wdat_slot   (wdat_slot),
    .wdat_beat   (wdat_beat),
    .wdat_cancel (wdat_cancel),
    .wdat_data   (wdat_data),
    .wdat_credit (wdat_credit),
    .wr_active   (wr_active),
    .wr_port     (wr_port),
    .wr_valid    (wr_valid),
    .wr_beat     (wr_beat),
    .wr_cancel   (wr_cancel),
    .wr_data     (wr_data),
    .wr_take     (wr_take),
    .ret_valid   (ret_valid),
    .ret_port    (ret_port),
    .ret_kind    (ret_kind),
    .ret_slot    (ret_slot),
    .ret_beat    (ret_beat),
    .ret_data    (ret_data),
    .ret_taken   (ret_taken),
    .lane_valid  (lane_valid),
    .lane_kind   (lane_kind),
    .lane_slot   (lane_slot),
    .lane_beat   (lane_beat),
    .lane_data   (lane_data)
  );

  // snoop answers
  snoop_answer_net u_snoop_answer_net (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .srsp_valid(srsp_valid),
    .srsp_resp (srsp_resp),
    .srsp_port (srsp_port),
    .srsp_slot (srsp_slot),
    .sans_valid(sans_valid),
    .sans_resp (sans_resp),
    .sans_slot (sans_slot)
  );

  // error status, kept through a pulse of rst_n alone
  error_status u_error_status (
    .clk              (clk),
    .rst_n            (status_rst_n),
    .data_corrected   (err_corrected),
    .data_uncorrected (err_uncorrected),
    .tag_corrected    (tag_corrected),
    .tag_fatal        (tag_fatal),
    .tag_fatal_tag    (tag_free_tag),
    .clear_valid      (clear_valid),
    .clear_status     (clear_status),
    .clear_corrected  (clear_corrected),
    .clear_uncorrected(clear_uncorrected),
    .status           (status),
    .corrected_count  (corrected_count),
    .uncorrected_count(uncorrected_count),
    .data_error       (data_error),
    .tag_error        (tag_error)
  );

  // configuration and status copy
  config_sync u_config_sync (
    .pclk                      (pclk),
    .prst_n                    (prst_sync_n),
    .copy_rst_n                (copy_rst_n),
    .clk                       (clk),
    .rst_n                     (rst_sync_n),
    .status_rst_n              (status_rst_n),
    .scan_en                   (scan_en),
    .send                      (send),
    .send_slot_table           (send_slot_table),
    .send_win_mask             (send_win_mask),
    .send_win_match            (send_win_match),
    .send_inject_write         (send_inject_write),
    .send_inject               (send_inject),
    .send_clear_status         (send_clear_status),
    .send_clear_corrected      (send_clear_corrected),
    .send_clear_uncorrected    (send_clear_uncorrected),
    .copy_busy                 (copy_busy),
    .copy_ready                (copy_ready),
    .copy_reset                (copy_reset),
    .snapshot_valid            (snapshot_valid),
    .snapshot_cfg_valid        (snapshot_cfg_valid),
    .snapshot_slot_table       (snapshot_slot_table),
    .snapshot_win_mask         (snapshot_win_mask),
    .snapshot_win_match        (snapshot_win_match),
    .snapshot_inject           (snapshot_inject),
    .snapshot_status           (snapshot_status),
    .snapshot_corrected_count  (snapshot_corrected_count),
    .snapshot_uncorrected_count(snapshot_uncorrected_count),
    .snapshot_data_error       (snapshot_data_error),
    .snapshot_tag_error        (snapshot_tag_error),
    .cfg_valid                 (cfg_valid),
    .cfg_slot_table            (cfg_slot_table),
    .cfg_win_mask              (cfg_win_mask),
    .cfg_win_match             (cfg_win_match),
    .inject_arm                (inject_arm),
    .inject_target             (inject_target),
    .inject_double             (inject_double),
    .inject_done               (inject_done),
    .clear_valid               (clear_valid),
    .clear_status              (clear_status),
    .clear_corrected           (clear_corrected),
    .clear_uncorrected         (clear_uncorrected),
    .status                    (status),
    .corrected_count           (corrected_count),
    .uncorrected_count         (uncorrected_count),
    .data_error                (data_error),
    .tag_error                 (tag_error)
  );

  // APB registers
  apb_regs u_apb_regs (
    .pclk                      (pclk),
    .prst_n                    (prst_sync_n),
    .psel                      (apb_psel),
    .penable                   (apb_penable),
    .pwrite                    (apb_pwrite),
    .paddr                     (apb_paddr),
    .pwdata                    (apb_pwdata),
    .prdata                    (apb_prdata),
    .pready                    (apb_pready),
    .pslverr                   (apb_pslverr),
    .irq_corrected             (irq_corrected),
    .irq_fatal                 (irq_fatal),
    .send                      (send),
    .send_slot_table           (send_slot_table),
    .send_win_mask             (send_win_mask),
    .send_win_match            (send_win_match),
    .send_inject_write         (send_inject_write),
    .send_inject               (send_inject),
    .send_clear_status         (send_clear_status),
    .send_clear_corrected      (send_clear_corrected),
    .send_clear_uncorrected    (send_clear_uncorrected),
    .copy_busy                 (copy_busy),
    .copy_ready                (copy_ready),
    .copy_reset                (copy_reset),
    .snapshot_valid            (snapshot_valid),
    .snapshot_cfg_valid        (snapshot_cfg_valid),
    .snapshot_slot_table       (snapshot_slot_table),
    .snapshot_win_mask         (snapshot_win_mask),
    .snapshot_win_match        (snapshot_win_match),
    .snapshot_inject           (snapshot_inject),
    .snapshot_status           (snapshot_status),
    .snapshot_corrected_count  (snapshot_corrected_count),
    .snapshot_uncorrected_count(snapshot_uncorrected_count),
    .snapshot_data_error       (snapshot_data_error),
    .snapshot_tag_error        (snapshot_tag_error)
  );

endmodule
