module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_rst_n,
  input  logic        handshake_rst_n,
  input  logic        datapath_ready,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  output logic        req,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [15:0] access_wdata,
  input  logic        ack,
  input  logic [15:0] answer_rdata,
  input  logic        answer_bad
);

  localparam logic [3:0] LAST_BYTE = 4'd11;

  logic        in_frame;
  logic [3:0]  byte_count;
  logic        dropping;
  logic        frame_start;
  logic [3:0]  byte_index;
  logic        ack_sync;
  logic        addressed;
  logic        requested;
  logic        answered;
  logic        status_reset;
  logic        status_busy;
  logic        read_bad;
  logic [15:0] read_data;
  logic        start_request;
  logic [7:0]  status_byte;
  logic [7:0]  header_out;
  logic [7:0]  next_out;

  assign frame_start = !in_frame && ring_in[7];
  assign byte_index = frame_start ? 4'd0 : byte_count;

  // frame position
  // The tracker is reset only while both resets are asserted. It keeps counting
  // through a ring reset alone, so that a frame cut by the reset is dropped as a
  // whole and the next header is still found.
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      in_frame <= 1'b0;
      byte_count <= '0;
      dropping <= 1'b0;
    end else begin
      if (frame_start) begin
        in_frame <= 1'b1;
        byte_count <= 4'd1;
        dropping <= !rst_n;
      end else if (in_frame) begin
        in_frame <= (byte_count != LAST_BYTE);
        byte_count <= byte_count + 4'd1;
        dropping <= dropping || !rst_n;
      end
    end
  end

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // request fields, held while the request is up
  always_ff @(posedge clk) begin
    if (in_frame && !req) begin
      if (byte_index == 4'd1) begin
        access_addr <= ring_in;
      end
      if (byte_index == 4'd2) begin
        access_wdata[15:8] <= ring_in;
      end
      if (byte_index == 4'd3) begin
        access_wdata[7:0] <= ring_in;
      end
    end
    if (frame_start && !req) begin
      access_write <= ring_in[3];
    end
  end

  assign start_request = in_frame && addressed && (byte_count == 4'd3) && !req && !ack_sync && datapath_ready;

  // four-phase handshake, ring side
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      req <= 1'b0;
    end else begin
      if (start_request) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
    end
  end

  // frame status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addressed <= 1'b0;
      requested <= 1'b0;
      answered <= 1'b0;
      status_reset <= 1'b0;
      status_busy <= 1'b0;
      read_bad <= 1'b0;
      read_data <= '0;
    end else begin
      if (frame_start) begin
        addressed <= (ring_in[6:4] == 3'd0) && !ring_in[2];
      end
      if (in_frame && addressed && byte_count == 4'd3) begin
        requested <= start_request;
        answered <= 1'b0;
        status_reset <= !datapath_ready;
        status_busy <= datapath_ready && (req || ack_sync);
      end
      if (req && ack_sync) begin
        answered <= 1'b1;
        read_bad <= answer_bad;
        read_data <= answer_rdata;
      end
    end
  end

  assign status_byte = {requested && answered, status_reset, status_busy, requested && answered && read_bad, 4'b0000};

  // header rewrite
  always_comb begin
    header_out = ring_in;
    if (!ring_in[2]) begin
      if (ring_in[6:4] != 3'd0) begin
        header_out[6:4] = ring_in[6:4] - 3'd1;
      end else begin
        header_out[2] = 1'b1;
      end
    end
  end

  always_comb begin
    next_out = ring_in;
    if (frame_start) begin
      next_out = rst_n ? header_out : 8'h00;
    end else if (in_frame && dropping) begin
      next_out = 8'h00;
    end else if (in_frame && addressed) begin
      case (byte_count)
        4'd9: next_out = status_byte;
        4'd10: next_out = (requested && answered) ? read_data[15:8] : 8'h00;
        4'd11: next_out = (requested && answered) ? read_data[7:0] : 8'h00;
        default: next_out = ring_in;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out <= 8'h00;
    end else begin
      ring_out <= next_out;
    end
  end

endmodule
