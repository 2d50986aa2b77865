  // ring frames as sent by the previous node

  class ring_frame;
    int         id = 0;
    logic [7:0] bytes[12] = '{default: '0};
    bit         dropped = 0;
    bit         done = 0;
    bit         own_at_byte3 = 0;
    logic [7:0] status = '0;
    logic [7:0] rdata_hi = '0;
    logic [7:0] rdata_lo = '0;
    realtime    header_time = 0.0;
    realtime    byte3_time = 0.0;
    realtime    end_time = 0.0;
    int         start_index = 0;
  endclass

  typedef struct {
    logic [7:0] value;
    int         frame;
    int         position;
  } ring_slot_t;

  typedef enum int {NODE_IDLE, NODE_FORWARD, NODE_OWN, NODE_ANSWERED, NODE_DROPPED} node_mode_t;

  ring_slot_t ring_queue[$];
  ring_frame  ring_frames[int];
  int         ring_next_id = 0;
  int         ring_posedge = 0;
  int         ring_release_posedge = -100;
  ring_slot_t ring_driven = '{8'h00, -1, -1};
  bit         ring_irregular = 0;

  node_mode_t node_mode = NODE_IDLE;
  int         node_position = 0;
  int         node_frame = -1;

  logic [7:0] ring_expect = '0;
  bit         ring_expect_valid = 0;
  bit         ring_expect_judge = 0;
  int         ring_expect_frame = 0;
  int         ring_expect_position = 0;
  bit         ring_expect_own = 0;
  bit         ring_expect_end = 0;

  // bytes sampled by the node

  function automatic void ring_sample();
    logic [7:0] value;
    bit in_reset;
    ring_frame record;

    ring_posedge++;
    value = ring_driven.value;
    in_reset = (rst_ring_n !== 1'b1) || (ring_posedge <= ring_release_posedge + 2);
    if (ring_driven.frame >= 0 && ring_frames.exists(ring_driven.frame)) begin
      record = ring_frames[ring_driven.frame];
      if (ring_driven.position == 0) begin
        record.header_time = $realtime;
        record.start_index = sym_index;
      end
      if (ring_driven.position == 3)
        record.byte3_time = $realtime;
    end

    // frame parsing
    if (node_mode == NODE_IDLE) begin
      if (value[7]) begin
        node_position = 0;
        node_frame = ring_driven.frame;
        if (in_reset)
          node_mode = NODE_DROPPED;
        else if (value[2])
          node_mode = NODE_ANSWERED;
        else if (value[6:4] != 3'd0)
          node_mode = NODE_FORWARD;
        else
          node_mode = NODE_OWN;
      end
    end else begin
      node_position++;
      if (in_reset)
        node_mode = NODE_DROPPED;
    end
    if (node_mode == NODE_DROPPED && node_frame >= 0 && ring_frames.exists(node_frame))
      ring_frames[node_frame].dropped = 1;
    if (record != null && ring_driven.position == 3 && node_mode == NODE_OWN)
      record.own_at_byte3 = 1;

    // what must leave on the next cycle
    ring_expect_valid = 1;
    ring_expect_judge = 1;
    ring_expect_own = 0;
    ring_expect_end = 0;
    ring_expect_frame = node_frame;
    ring_expect_position = node_mode == NODE_IDLE ? -1 : node_position;
    if (in_reset) begin
      ring_expect = 8'h00;
    end else begin
      case (node_mode)
        NODE_FORWARD:
          ring_expect = node_position == 0 ? {value[7], value[6:4] - 3'd1, value[3:0]} : value;
        NODE_OWN: begin
          ring_expect_own = 1;
          if (node_position == 0)
            ring_expect = value | 8'h04;
          else if (node_position < 9)
            ring_expect = value;
          else
            ring_expect_judge = 0;
        end
        NODE_DROPPED:
          ring_expect_judge = 0;
        default:
          ring_expect = value;
      endcase
    end
    if (node_mode != NODE_IDLE && node_position == 11) begin
      ring_expect_end = 1;
      node_mode = NODE_IDLE;
    end
  endfunction

  // bytes leaving the node, and the next byte in

  function automatic void ring_drive();
    if (ring_expect_valid) begin
      if (rst_ring_n !== 1'b1) begin
        if (ring_out !== 8'h00)
          fail($sformatf("ring_out %02h during ring reset", ring_out));
      end else if (ring_expect_judge) begin
        ring_bytes_judged++;
        if (ring_out !== ring_expect)
          fail($sformatf("ring_out %02h, expected %02h (frame %0d byte %0d)", ring_out, ring_expect,
                         ring_expect_frame, ring_expect_position));
      end
      if (ring_expect_own && ring_expect_frame >= 0 && ring_frames.exists(ring_expect_frame)) begin
        case (ring_expect_position)
          9:  ring_frames[ring_expect_frame].status = ring_out;
          10: ring_frames[ring_expect_frame].rdata_hi = ring_out;
          11: ring_frames[ring_expect_frame].rdata_lo = ring_out;
          default: ;
        endcase
      end
      if (ring_expect_end && ring_expect_frame >= 0 && ring_frames.exists(ring_expect_frame)) begin
        ring_frames[ring_expect_frame].done = 1;
        ring_frames[ring_expect_frame].end_time = $realtime;
      end
    end
    if (ring_queue.size() > 0)
      ring_driven = ring_queue.pop_front();
    else
      ring_driven = '{8'h00, -1, -1};
    ring_in = ring_driven.value;
  endfunction

  always @(posedge clk_ring) ring_sample();
  always @(negedge clk_ring) ring_drive();

  // ring node reset

  // the previous node stops sending with the reset, so frames still queued are dropped
  task automatic assert_ring_reset();
    rst_ring_n = 0;
    if (node_mode != NODE_IDLE && node_frame >= 0 && ring_frames.exists(node_frame)) begin
      ring_frames[node_frame].dropped = 1;
      ring_frames[node_frame].done = 1;
    end
    // the node keeps counting the byte slots of a frame that the reset cuts
    if (node_mode != NODE_IDLE)
      node_mode = NODE_DROPPED;
    if (ring_driven.frame >= 0 && ring_frames.exists(ring_driven.frame)) begin
      ring_frames[ring_driven.frame].dropped = 1;
      ring_frames[ring_driven.frame].done = 1;
    end
    foreach (ring_queue[i]) begin
      if (ring_queue[i].frame >= 0 && ring_frames.exists(ring_queue[i].frame)) begin
        ring_frames[ring_queue[i].frame].dropped = 1;
        ring_frames[ring_queue[i].frame].done = 1;
      end
    end
    ring_queue.delete();
    ring_driven = '{8'h00, -1, -1};
    ring_in = 8'h00;
  endtask

  task automatic release_ring_reset();
    rst_ring_n = 1;
    ring_release_posedge = ring_posedge;
  endtask

  // frames

  function automatic ring_frame new_frame(int hops, bit write, bit answered, int address, logic [15:0] data);
    ring_frame record;
    record = new();
    record.bytes[0] = ring_header(hops, write, answered);
    record.bytes[1] = 8'(address);
    record.bytes[2] = data[15:8];
    record.bytes[3] = data[7:0];
    for (int p = 4; p < 12; p++)
      record.bytes[p] = 8'($urandom_range(127));
    return record;
  endfunction

  task automatic ring_send(ring_frame record, int gap, logic [7:0] gap_value = 8'h00);
    record.id = ring_next_id++;
    ring_frames[record.id] = record;
    mute_track(record);
    offset_track(record);
    for (int p = 0; p < 12; p++)
      ring_queue.push_back('{record.bytes[p], record.id, p});
    repeat (gap)
      ring_queue.push_back('{gap_value, -1, -1});
  endtask

  task automatic ring_wait(ring_frame record);
    int waited;
    int limit;
    waited = 0;
    limit = 200 + ring_queue.size();
    while (!record.done) begin
      @(negedge clk_ring);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ring frame %0d never completed", record.id));
        finish_bench();
      end
    end
  endtask

  task automatic wait_ring_sampled(ring_frame record, int position);
    while ((position == 0 ? record.header_time : record.byte3_time) == 0.0)
      @(posedge clk_ring);
  endtask

  task automatic ring_idle(int bytes);
    repeat (bytes)
      ring_queue.push_back('{8'h00, -1, -1});
    wait (ring_queue.size() == 0);
    @(negedge clk_ring);
  endtask

  // register access over the ring

  localparam int ACCESS_RESET = 0;
  localparam int ACCESS_DONE = 1;

  int ring_gap = 4;
  bit ring_allow_busy = 0;

  // status byte of an answered frame, with 1 for an access made, 0 for none and 2 for either
  function automatic int judge_status(ring_frame record, int address);
    int mode;
    logic [3:0] field;
    bit mapped;
    mapped = models[0].register_exists(address);
    mode = access_state(record.byte3_time - 120.0, record.end_time);
    field = record.status[7:4];
    if (!mapped) begin
      if (field[0] && field[2:1] == 2'b00)
        return 0;
      if (mode == ACCESS_DONE && !ring_irregular) begin
        fail($sformatf("status %02h for unmapped address %02h, expected the bad address bit", record.status,
                       address));
        return 0;
      end
      if (field == 4'b0100 || field == 4'b0010 || field == 4'b0000)
        return 0;
      fail($sformatf("status %02h for unmapped address %02h", record.status, address));
      return 0;
    end
    case (mode)
      ACCESS_DONE: begin
        if (field == 4'b1000)
          return 1;
        if ((ring_irregular || ring_allow_busy) && field == 4'b0010)
          return 0;
        if (ring_irregular && field == 4'b0000)
          return 2;
        fail($sformatf("status %02h for address %02h, expected done", record.status, address));
        return 0;
      end
      ACCESS_RESET: begin
        if (field == 4'b0100)
          return 0;
        fail($sformatf("status %02h for address %02h while the datapath is in reset", record.status, address));
        return 0;
      end
      default: begin
        if (field == 4'b1000)
          return 1;
        if (field == 4'b0100 || field == 4'b0010)
          return 0;
        if (field == 4'b0000)
          return 2;
        fail($sformatf("status %02h for address %02h near a reset edge", record.status, address));
        return 0;
      end
    endcase
  endfunction

  // status bits whose value the model knows at this moment
  logic [15:0] status_judge = 16'h7fff;

  function automatic logic [15:0] read_mask(int address, ring_frame record);
    logic [15:0] mask;
    mask = models[0].register_mask(address);
    if (address == REG_STATUS) begin
      mask &= status_judge;
      for (int k = 0; k < 4; k++) begin
        if (models[0].lock_change_index[k] >= record.start_index - 8)
          mask[k] = 0;
      end
    end
    return mask;
  endfunction

  // register accesses are served one at a time by the ring agent below

  localparam int RING_CHECK = 0;
  localparam int RING_WRITE = 2;
  localparam int RING_ACCESS = 3;
  localparam int RING_POLL = 4;

  class ring_request;
    int          kind = 0;
    int          address = 0;
    bit          write = 0;
    logic [15:0] data = '0;
    logic [15:0] mask = '0;
    int          gap = 0;
    int          limit = 0;
    logic [15:0] value = '0;
    int          made = 0;
    bit          done = 0;
  endclass

  ring_request ring_requests[$];

  task automatic ring_call(ring_request request);
    ring_requests.push_back(request);
    while (!request.done)
      @(negedge clk_ring);
  endtask

  task automatic check_register(int address, logic [15:0] extra_mask = 16'hffff);
    ring_request request = new();
    request.kind = RING_CHECK;
    request.address = address;
    request.mask = extra_mask;
    ring_call(request);
  endtask

  // reads and judges the bits in extra_mask
  task automatic read_register(input int address, output logic [15:0] value, input logic [15:0] extra_mask = 16'hffff);
    ring_request request = new();
    request.kind = RING_CHECK;
    request.address = address;
    request.mask = extra_mask;
    ring_call(request);
    value = request.value;
  endtask

  task automatic write_register(int address, logic [15:0] data);
    ring_request request = new();
    request.kind = RING_WRITE;
    request.address = address;
    request.data = data;
    ring_call(request);
  endtask

  // one access to this node; made is 1, 0 or 2 as judge_status returns
  task automatic register_access(input int address, input bit write, input logic [15:0] data,
                                 output logic [15:0] rdata, output int made);
    ring_request request = new();
    request.kind = RING_ACCESS;
    request.address = address;
    request.write = write;
    request.data = data;
    ring_call(request);
    rdata = request.value;
    made = request.made;
  endtask

  // polls STATUS until a bit takes a value
  task automatic wait_status(int bit_index, bit value, int limit = 400);
    ring_request request = new();
    request.kind = RING_POLL;
    request.address = bit_index;
    request.data = {15'b0, value};
    request.limit = limit;
    ring_call(request);
  endtask

  task automatic serve_request(ring_request request);
    ring_frame record;
    logic [15:0] expected;
    logic [15:0] mask;
    logic [15:0] status;

    case (request.kind)
      RING_POLL: begin
        for (int attempt = 0; attempt < request.limit; attempt++) begin
          record = new_frame(0, 0, 0, REG_STATUS, 16'h0000);
          ring_send(record, ring_gap);
          ring_wait(record);
          status = {record.rdata_hi, record.rdata_lo};
          ring_irregular = record.status[7:4] != 4'b1000;
          if (record.status[7:4] == 4'b1000 && status[request.address] == request.data[0])
            return;
        end
        fail($sformatf("STATUS bit %0d never read %b", request.address, request.data[0]));
        finish_bench();
      end
      default: begin
        bit write;
        write = request.kind == RING_WRITE || (request.kind == RING_ACCESS && request.write);
        record = new_frame(0, write, 0, request.address,
                           write ? request.data : 16'($urandom_range(16'h7fff)));
        ring_send(record, ring_gap);
        ring_wait(record);
        request.value = {record.rdata_hi, record.rdata_lo};
        if (record.dropped) begin
          request.made = 2;
          return;
        end
        request.made = judge_status(record, request.address);
        ring_irregular = record.status[7:4] != 4'b1000;
        if ((write || record.status[7:4] != 4'b1000) && request.value !== 16'h0000)
          fail($sformatf("access of %02h answered %02h with bytes 10 and 11 %04h, expected 0000", request.address,
                         record.status, request.value));
        if (!models[0].register_exists(request.address) && record.status[4] && !write &&
            request.value !== 16'h0000)
          fail($sformatf("read of unmapped address %02h gave %04h", request.address, request.value));
        if (request.kind == RING_WRITE) begin
          if (request.made == 1) begin
            foreach (models[c])
              models[c].write_register(request.address, request.data);
          end else if (request.made == 2) begin
            note($sformatf("write of %02h left open by its status", request.address));
          end
        end
        if (request.kind == RING_CHECK && request.made == 1) begin
          bit agreed;
          // while an arm race is open, either candidate may be the right one
          mask = read_mask(request.address, record) & request.mask;
          expected = models[0].read_register(request.address);
          agreed = 0;
          foreach (models[c])
            if ((request.value & mask) === (models[c].read_register(request.address) & mask))
              agreed = 1;
          registers_judged++;
          if (!agreed)
            fail($sformatf("register %02h read %04h, expected %04h (judged bits %04h)", request.address,
                           request.value, expected, mask));
        end
      end
    endcase
  endtask

  initial begin
    ring_request request;
    forever begin
      while (ring_requests.size() == 0)
        @(negedge clk_ring);
      request = ring_requests.pop_front();
      serve_request(request);
      request.done = 1;
    end
  end
