module apb_regs
  import rajgir_pkg::*;
(
  input  logic        pclk,
  input  logic        prst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_rst_n,

  input  logic        cfg_req,
  output logic        cfg_ack,
  output logic        cfg_ack_enable,
  output logic        cfg_ack_allow_restart,

  output logic        cmd_req,
  output logic        cmd_snapshot,
  output logic        cmd_pop,
  input  logic        cmd_ack,

  input  logic [31:0] snap_rows,
  input  logic [31:0] snap_cbeats,
  input  logic [31:0] snap_stream_errors,
  input  logic [31:0] snap_fault_rows,
  input  logic [31:0] snap_overflow_rows,
  input  logic [31:0] snap_restarts,
  input  logic [31:0] snap_matrices,
  input  logic [3:0]  snap_records_held,
  input  logic [15:0] snap_records_lost,
  input  logic        snap_record_valid,
  input  logic [1:0]  snap_record_kind,
  input  logic [15:0] snap_record_row,
  input  logic [39:0] snap_record_addr
);

  // register addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_CMD = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_ROWS = 10'h004;
  localparam logic [9:0] ADDR_CBEATS = 10'h005;
  localparam logic [9:0] ADDR_STREAM_ERR = 10'h006;
  localparam logic [9:0] ADDR_FAULT_ROWS = 10'h007;
  localparam logic [9:0] ADDR_OVERFLOW_ROWS = 10'h008;
  localparam logic [9:0] ADDR_RESTARTS = 10'h009;
  localparam logic [9:0] ADDR_MATRICES = 10'h00a;
  localparam logic [9:0] ADDR_ERR_COUNT = 10'h00b;
  localparam logic [9:0] ADDR_ERR_INFO = 10'h00c;
  localparam logic [9:0] ADDR_ERR_ADDR_LO = 10'h00d;
  localparam logic [9:0] ADDR_ERR_ADDR_HI = 10'h00e;

  localparam logic [31:0] ID_VALUE = {16'h5253, 8'(SLOTS), 8'h10};

  logic core_out_of_reset;
  logic cfg_req_sync;
  logic cmd_ack_sync;

  sync_2ff #(.WIDTH(1)) u_core_reset_sync (
    .clk   (pclk),
    .d     (core_rst_n),
    .q     (core_out_of_reset)
  );

  sync_2ff #(.WIDTH(1)) u_cfg_req_sync (
    .clk   (pclk),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  sync_2ff #(.WIDTH(1)) u_cmd_ack_sync (
    .clk   (pclk),
    .d     (cmd_ack),
    .q     (cmd_ack_sync)
  );

  // control register
  logic       ctrl_enable;
  logic       ctrl_allow_restart;
  logic       start;
  logic       transfer_active;
  logic       access_done;
  logic [9:0] word;
  logic       cmd_write;

  // A transfer starts on any selected cycle that is not already being served, so that one whose
  // setup phase fell inside the reset release still completes, one wait state late.
  assign start = apb_psel && !transfer_active;
  assign access_done = apb_psel && apb_penable && apb_pready;
  assign word = apb_paddr[11:2];
  assign cmd_write = apb_pwrite && word == ADDR_CMD;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      ctrl_enable <= 1'b1;
      ctrl_allow_restart <= 1'b1;
    end else if (access_done && apb_pwrite && word == ADDR_CTRL) begin
      ctrl_enable <= apb_pwdata[0];
      ctrl_allow_restart <= apb_pwdata[1];
    end
  end

  // configuration copy for the core, held while the acknowledge is high
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      cfg_ack <= 1'b0;
      cfg_ack_enable <= 1'b0;
      cfg_ack_allow_restart <= 1'b0;
    end else if (cfg_req_sync && !cfg_ack) begin
      cfg_ack <= 1'b1;
      cfg_ack_enable <= ctrl_enable;
      cfg_ack_allow_restart <= ctrl_allow_restart;
    end else if (!cfg_req_sync && cfg_ack) begin
      cfg_ack <= 1'b0;
    end
  end

  // read data
  logic [31:0] read_value;
  logic        snapshot_valid;
  logic        snapshot_readable;
  logic        snapshot_word;

  // The snapshot words read 0 unless a snapshot taken since the last reset of either side is
  // held, so that pclk never samples the unreset snapshot registers.
  assign snapshot_readable = snapshot_valid && core_out_of_reset;
  assign snapshot_word = word >= ADDR_ROWS && word <= ADDR_ERR_ADDR_HI;

  always_comb begin
    read_value = '0;
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {30'd0, ctrl_allow_restart, ctrl_enable};
      ADDR_STATUS: read_value = {30'd0, snapshot_readable, !core_out_of_reset};
      ADDR_ROWS: read_value = snap_rows;
      ADDR_CBEATS: read_value = snap_cbeats;
      ADDR_STREAM_ERR: read_value = snap_stream_errors;
      ADDR_FAULT_ROWS: read_value = snap_fault_rows;
      ADDR_OVERFLOW_ROWS: read_value = snap_overflow_rows;
      ADDR_RESTARTS: read_value = snap_restarts;
      ADDR_MATRICES: read_value = snap_matrices;
      ADDR_ERR_COUNT: read_value = {snap_records_lost, 12'd0, snap_records_held};
      ADDR_ERR_INFO: read_value = {snap_record_valid, 13'd0, snap_record_kind, snap_record_row};
      ADDR_ERR_ADDR_LO: read_value = snap_record_addr[31:0];
      ADDR_ERR_ADDR_HI: read_value = {24'd0, snap_record_addr[39:32]};
      default: read_value = '0;
    endcase
    if (snapshot_word && !snapshot_readable) begin
      read_value = '0;
    end
  end

  // transfer control: plain registers answer in the access phase, a command waits for the core
  typedef enum logic [1:0] {
    CMD_IDLE,
    CMD_WAIT,
    CMD_REQUEST,
    CMD_RELEASE
  } cmd_state_t;

  cmd_state_t cmd_state;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      transfer_active <= 1'b0;
      cmd_state <= CMD_IDLE;
      cmd_req <= 1'b0;
      cmd_snapshot <= 1'b0;
      cmd_pop <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      if (access_done) begin
        transfer_active <= 1'b0;
        apb_pready <= 1'b0;
        apb_pslverr <= 1'b0;
        apb_prdata <= '0;
      end

      case (cmd_state)
        CMD_WAIT: begin
          if (!core_out_of_reset) begin
            cmd_state <= CMD_RELEASE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (!cmd_ack_sync) begin
            cmd_state <= CMD_REQUEST;
            cmd_req <= 1'b1;
          end
        end
        CMD_REQUEST: begin
          if (cmd_ack_sync) begin
            cmd_state <= CMD_RELEASE;
            cmd_req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
            if (cmd_snapshot) begin
              snapshot_valid <= 1'b1;
            end
          end else if (!core_out_of_reset) begin
            cmd_state <= CMD_RELEASE;
            cmd_req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        CMD_RELEASE: begin
          if (!cmd_ack_sync) begin
            cmd_state <= CMD_IDLE;
          end
        end
        default: begin
        end
      endcase

      // new transfer, where a command waits in CMD_WAIT for the previous acknowledge to fall
      if (start) begin
        transfer_active <= 1'b1;
        if (cmd_write && !core_out_of_reset) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (cmd_write && apb_pwdata[1:0] != 2'b00) begin
          cmd_state <= CMD_WAIT;
          cmd_snapshot <= apb_pwdata[0];
          cmd_pop <= apb_pwdata[1];
        end else begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b0;
          apb_prdata <= apb_pwrite ? 32'd0 : read_value;
        end
      end

      // a core reset invalidates the snapshot
      if (!core_out_of_reset) begin
        snapshot_valid <= 1'b0;
      end
    end
  end

endmodule
