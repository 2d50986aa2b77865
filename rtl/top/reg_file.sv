module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        offset_rst_n,
  input  logic        req,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [15:0] access_wdata,
  output logic        ack,
  output logic [15:0] answer_rdata,
  output logic        answer_bad,
  output logic        arm_pending,
  input  logic        arm_accept,
  output logic        update_en,
  output logic [3:0]  step_mu,
  output logic [3:0]  step_smooth,
  output logic [12:0] level_limit,
  output logic [3:0]  loop_kp,
  output logic [3:0]  loop_ki,
  output logic [7:0]  loop_thr,
  output logic [5:0]  tap_sel,
  output logic        fetch_pending,
  input  logic        fetch_start,
  input  logic [14:0] status,
  input  logic [15:0] drop_count,
  input  logic [15:0] update_count,
  input  logic [15:0] tap_i,
  input  logic [15:0] tap_q,
  output logic [3:0]  mute,
  output logic        offset,
  input  logic [3:0]  mute_applied,
  input  logic        mute_record
);

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CTRL    = 8'h01;
  localparam logic [7:0] ADDR_STATUS  = 8'h02;
  localparam logic [7:0] ADDR_STEP    = 8'h03;
  localparam logic [7:0] ADDR_LEVEL   = 8'h04;
  localparam logic [7:0] ADDR_LOOP    = 8'h05;
  localparam logic [7:0] ADDR_DROPS   = 8'h06;
  localparam logic [7:0] ADDR_UPDATES = 8'h07;
  localparam logic [7:0] ADDR_TAP_SEL = 8'h08;
  localparam logic [7:0] ADDR_TAP_I   = 8'h09;
  localparam logic [7:0] ADDR_TAP_Q   = 8'h0A;
  localparam logic [7:0] ADDR_MUTE    = 8'h0B;

  localparam logic [15:0] ID_VALUE = 16'h5052;

  logic        req_sync;
  logic        access;
  logic        write;
  logic [15:0] read_data;
  logic        bad_address;
  logic        mute_pending;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // The access fields come from the ring clock. They are read only while
  // the synchronized request is high, when the ring side holds them.
  assign access = req_sync && !ack;
  assign write = access && access_write;

  // four-phase handshake, update side
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  // writable registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_pending <= 1'b0;
      update_en <= 1'b1;
      step_mu <= 4'h8;
      step_smooth <= 4'h1;
      level_limit <= 13'h1F40;
      loop_kp <= 4'h2;
      loop_ki <= 4'h6;
      loop_thr <= 8'h40;
      tap_sel <= '0;
      fetch_pending <= 1'b0;
      mute <= 4'h0;
    end else begin
      arm_pending <= (arm_pending && !arm_accept) || (write && access_addr == ADDR_CTRL && access_wdata[0]);
      fetch_pending <= (fetch_pending && !fetch_start) || (write && access_addr == ADDR_TAP_SEL);
      if (write) begin
        case (access_addr)
          ADDR_CTRL: update_en <= access_wdata[1];
          ADDR_STEP: begin
            step_mu <= access_wdata[3:0];
            step_smooth <= access_wdata[7:4];
          end
          ADDR_LEVEL: level_limit <= access_wdata[12:0];
          ADDR_LOOP: begin
            loop_kp <= access_wdata[3:0];
            loop_ki <= access_wdata[7:4];
            loop_thr <= access_wdata[15:8];
          end
          ADDR_TAP_SEL: tap_sel <= access_wdata[5:0];
          ADDR_MUTE: mute <= access_wdata[3:0];
          default: ;
        endcase
      end
    end
  end

  // CTRL bit 2, OFFSET, selects offset binary at the east output register, which reads
  // it as a timed synchronous path. It is cleared only while both the datapath reset and
  // the ring reset are asserted, so that a datapath reset alone leaves the format as set.
  always_ff @(posedge clk or negedge offset_rst_n) begin
    if (!offset_rst_n) begin
      offset <= 1'b0;
    end else if (write && access_addr == ADDR_CTRL) begin
      offset <= access_wdata[2];
    end
  end

  // The mute is pending while MUTE differs from the setting that the east output
  // register applies. mute_applied is a clk_sym register, read here as a timed
  // synchronous path.
  assign mute_pending = (mute != mute_applied);

  // read multiplexer
  always_comb begin
    read_data = '0;
    bad_address = 1'b0;
    case (access_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = {13'b0, offset, update_en, arm_pending};
      ADDR_STATUS: read_data = {mute_pending, status};
      ADDR_STEP: read_data = {8'b0, step_smooth, step_mu};
      ADDR_LEVEL: read_data = {3'b0, level_limit};
      ADDR_LOOP: read_data = {loop_thr, loop_ki, loop_kp};
      ADDR_DROPS: read_data = drop_count;
      ADDR_UPDATES: read_data = update_count;
      ADDR_TAP_SEL: read_data = {10'b0, tap_sel};
      ADDR_TAP_I: read_data = tap_i;
      ADDR_TAP_Q: read_data = tap_q;
      ADDR_MUTE: read_data = {7'b0, mute_record, 4'b0, mute};
      default: bad_address = 1'b1;
    endcase
  end

  // Answers are not reset. The ring side takes them only after it sees the
  // acknowledge, which is set on the same edge.
  always_ff @(posedge clk) begin
    if (access) begin
      answer_rdata <= access_write ? 16'h0000 : read_data;
      answer_bad <= bad_address;
    end
  end

endmodule
