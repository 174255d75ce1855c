// ----------------------------------------------------------------------
// pir_tb_tasks.svh    Bus master, case files and frame steps
// ----------------------------------------------------------------------

  // ====================================================================
  // Alignment
  // ====================================================================

  function automatic bit at_clk_edge();
    return $realtime == tick_time;
  endfunction

  function automatic bit at_cfg_edge();
    return ($realtime == tick_time) && (cyc % 2 == 0);
  endfunction

  task automatic clk_align();
    if (!at_clk_edge()) @(clk_tick);
  endtask

  task automatic cfg_align();
    if (!at_cfg_edge()) @(cfg_tick);
  endtask

  task automatic wait_clk(longint n);
    repeat (n) @(clk_tick);
  endtask

  // ====================================================================
  // Registers
  // ====================================================================

  logic [31:0] mirror [0:1023];

  localparam int RW_COUNT = 28;
  localparam logic [11:0] RW_ADDRS [RW_COUNT] = '{
    12'h010, 12'h014, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038,
    12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C, 12'h060,
    12'h064, 12'h068, 12'h06C, 12'h070, 12'h074, 12'h078, 12'h07C, 12'h080, 12'h084, 12'h088
  };

  function automatic logic [31:0] rw_mask(logic [11:0] addr);
    case (addr)
      12'h010:                            return 32'h0000_001F;
      12'h014:                            return 32'h0000_0003;
      12'h020, 12'h024:                   return 32'h0000_0FFF;
      12'h028, 12'h02C:                   return 32'h0000_00FF;
      12'h030:                            return 32'h0000_1FFF;
      12'h034:                            return 32'h0000_0001;
      12'h038:                            return 32'h0000_FFFF;
      12'h040, 12'h044, 12'h048, 12'h04C,
      12'h050, 12'h054, 12'h058, 12'h05C,
      12'h060:                            return 32'h0000_FFFF;
      12'h064, 12'h068, 12'h06C:          return 32'h00FF_FFFF;
      12'h070, 12'h074, 12'h078:          return 32'h0000_FFFF;
      12'h07C:                            return 32'h00FF_FFFF;
      12'h080, 12'h084, 12'h088:          return 32'h0000_FFFF;
      default:                            return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  function automatic void mirror_clear();
    foreach (mirror[i]) mirror[i] = '0;
  endfunction

  function automatic void mirror_update(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [31:0] keep;
    keep = rw_mask(addr) & strobe_mask(strb);
    mirror[addr[11:2]] = (mirror[addr[11:2]] & ~keep) | (data & keep);
  endfunction

  // ====================================================================
  // AXI4-Lite master
  // ====================================================================

  // One process serves each channel, in the order of the requests, so that
  // the bus handshakes exist once in the compiled bench. The tasks below only
  // queue a request and wait for its result.
  typedef struct packed {
    logic [31:0] id;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [7:0]  aw_delay;
    logic [7:0]  w_delay;
    logic        mirror;
  } axi_request_t;

  axi_request_t wr_requests[$];
  axi_request_t rd_requests[$];
  int           wr_next_id    = 0;
  int           rd_next_id    = 0;
  int           wr_done_id    = -1;
  int           rd_done_id    = -1;
  longint       wr_result_aw  = -1;
  longint       wr_result_w   = -1;
  bit           wr_result_ok  = 1'b0;
  logic [31:0]  rd_result     = '0;
  longint       rd_result_ar  = -1;
  bit           rd_result_ok  = 1'b0;
  bit           rready_hold   = 1'b0;
  int           axi_timeout   = 4000;

  // Write channel
  initial begin
    axi_request_t request;
    int     epoch;
    int     n;
    bit     aw_done;
    bit     w_done;
    bit     ok;
    longint aw_edge;
    longint w_edge;
    forever begin
      while (wr_requests.size() == 0) @(cfg_tick);
      request = wr_requests.pop_front();
      epoch   = cfg_epoch;
      ok      = 1'b0;
      aw_done = 1'b0;
      w_done  = 1'b0;
      aw_edge = -1;
      w_edge  = -1;
      n       = 0;
      cfg_bready <= 1'b1;

      // Address and data
      while (!(aw_done && w_done)) begin
        if (!aw_done && n == int'(request.aw_delay)) begin
          cfg_awaddr  <= request.addr;
          cfg_awvalid <= 1'b1;
        end
        if (!w_done && n == int'(request.w_delay)) begin
          cfg_wdata  <= request.data;
          cfg_wstrb  <= request.strb;
          cfg_wvalid <= 1'b1;
        end
        @(cfg_tick);
        n++;
        if (cfg_epoch != epoch || n > axi_timeout) break;
        if (ax_aw_hs && cfg_awvalid && !aw_done) begin
          aw_done = 1'b1;
          aw_edge = cyc;
          cfg_awvalid <= 1'b0;
        end
        if (ax_w_hs && cfg_wvalid && !w_done) begin
          w_done = 1'b1;
          w_edge = cyc;
          cfg_wvalid <= 1'b0;
        end
      end
      if (!(aw_done && w_done)) begin
        cfg_awvalid <= 1'b0;
        cfg_wvalid  <= 1'b0;
        if (n > axi_timeout)
          fail($sformatf("AXI write to %03h not accepted within %0d cfg_clk cycles", request.addr, axi_timeout));
      end else if (aw_edge != discard_edge && w_edge != discard_edge) begin

        // Response, none for a request taken at the first edge of cfg_rst_n
        n = 0;
        forever begin
          @(cfg_tick);
          n++;
          if (cfg_epoch != epoch) break;
          if (ax_b_hs) begin
            ok = 1'b1;
            break;
          end
          if (n > axi_timeout) begin
            fail($sformatf("AXI write to %03h got no response within %0d cfg_clk cycles", request.addr, axi_timeout));
            break;
          end
        end
      end
      if (ok && request.mirror) mirror_update(request.addr, request.data, request.strb);
      wr_result_aw = aw_edge;
      wr_result_w  = w_edge;
      wr_result_ok = ok;
      wr_done_id   = request.id;
    end
  end

  // Read channel
  initial begin
    axi_request_t request;
    int          epoch;
    int          n;
    bit          ok;
    longint      ar_edge;
    logic [31:0] data;
    forever begin
      while (rd_requests.size() == 0) @(cfg_tick);
      request = rd_requests.pop_front();
      epoch   = cfg_epoch;
      ok      = 1'b0;
      data    = '0;
      ar_edge = -1;
      cfg_araddr  <= request.addr;
      cfg_arvalid <= 1'b1;
      cfg_rready  <= !rready_hold;

      // Address
      n = 0;
      forever begin
        @(cfg_tick);
        n++;
        if (cfg_epoch != epoch) break;
        if (ax_ar_hs && cfg_arvalid) begin
          ar_edge = cyc;
          break;
        end
        if (n > axi_timeout) begin
          fail($sformatf("AXI read of %03h not accepted within %0d cfg_clk cycles", request.addr, axi_timeout));
          break;
        end
      end
      cfg_arvalid <= 1'b0;

      // Data, none for a request taken at the first edge of cfg_rst_n
      if (ar_edge >= 0 && ar_edge != discard_edge) begin
        n = 0;
        forever begin
          @(cfg_tick);
          n++;
          cfg_rready <= !rready_hold;
          if (cfg_epoch != epoch) break;
          if (ax_r_hs) begin
            data = ax_rdata;
            ok   = 1'b1;
            break;
          end
          if (n > axi_timeout) begin
            fail($sformatf("AXI read of %03h got no data within %0d cfg_clk cycles", request.addr, axi_timeout));
            break;
          end
        end
      end
      cfg_rready   <= 1'b1;
      rd_result    = data;
      rd_result_ar = ar_edge;
      rd_result_ok = ok;
      rd_done_id   = request.id;
    end
  end

  // Write with the address and data phases delayed by the given cfg_clk cycles.
  // A cfg_rst_n during the transfer abandons it and returns ok = 0. With
  // mirror set, the register mirror takes the written value.
  task automatic axi_write_request(input  logic [11:0] addr,
                                   input  logic [31:0] data,
                                   input  logic [3:0]  strb,
                                   input  int          aw_delay,
                                   input  int          w_delay,
                                   input  bit          update_mirror,
                                   output longint      aw_edge,
                                   output longint      w_edge,
                                   output bit          ok);
    int id;
    id = wr_next_id;
    wr_next_id++;
    wr_requests.push_back('{id: id, addr: addr, data: data, strb: strb, aw_delay: aw_delay, w_delay: w_delay, mirror: update_mirror});
    while (wr_done_id != id) @(clk_tick);
    aw_edge = wr_result_aw;
    w_edge  = wr_result_w;
    ok      = wr_result_ok;
  endtask

  task automatic axi_write_timed(input  logic [11:0] addr,
                                 input  logic [31:0] data,
                                 input  logic [3:0]  strb,
                                 input  int          aw_delay,
                                 input  int          w_delay,
                                 output longint      aw_edge,
                                 output longint      w_edge,
                                 output bit          ok);
    axi_write_request(addr, data, strb, aw_delay, w_delay, 1'b0, aw_edge, w_edge, ok);
  endtask

  task automatic axi_read_timed(input  logic [11:0] addr,
                                output logic [31:0] data,
                                output longint      ar_edge,
                                output bit          ok);
    int id;
    id = rd_next_id;
    rd_next_id++;
    rd_requests.push_back('{id: id, addr: addr, data: '0, strb: '0, aw_delay: '0, w_delay: '0, mirror: 1'b0});
    while (rd_done_id != id) @(clk_tick);
    data    = rd_result;
    ar_edge = rd_result_ar;
    ok      = rd_result_ok;
  endtask

  task automatic reg_write_strobe(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    longint aw_edge;
    longint w_edge;
    bit     ok;
    axi_write_request(addr, data, strb, 0, 0, 1'b1, aw_edge, w_edge, ok);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    reg_write_strobe(addr, data, 4'hF);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    longint ar_edge;
    bit     ok;
    axi_read_timed(addr, data, ar_edge, ok);
    if (!ok) fail($sformatf("read of %03h abandoned", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, addr, value, expected, mask));
  endtask

  // Every read/write register against the mirror
  task automatic check_regfile(input string what);
    for (int i = 0; i < RW_COUNT; i++)
      reg_expect(RW_ADDRS[i], mirror[RW_ADDRS[i][11:2]], rw_mask(RW_ADDRS[i]), what);
  endtask

  task automatic command(input logic [3:0] bits);
    longint aw_edge;
    longint w_edge;
    bit     ok;
    axi_write_timed(ADDR_CONTROL, {28'h0, bits}, 4'hF, 0, 0, aw_edge, w_edge, ok);
    if (!ok) fail($sformatf("command %b abandoned", bits));
  endtask

  task automatic command_timed(input logic [3:0] bits, output longint accept_edge);
    longint aw_edge;
    longint w_edge;
    bit     ok;
    axi_write_timed(ADDR_CONTROL, {28'h0, bits}, 4'hF, 0, 0, aw_edge, w_edge, ok);
    accept_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
  endtask

  task automatic clear_irq(input logic [4:0] bits);
    reg_write(ADDR_IRQ_STATUS, {27'h0, bits});
  endtask

  task automatic read_status(output logic [31:0] value);
    reg_read(ADDR_STATUS, value);
  endtask

  // Poll IRQ_STATUS until every bit of the mask is set
  task automatic wait_irq(input logic [4:0] mask, input longint limit, input string what, output logic [31:0] value);
    longint start;
    start = cyc;
    forever begin
      reg_read(ADDR_IRQ_STATUS, value);
      if ((value[4:0] & mask) == mask) return;
      if (cyc - start > limit) begin
        fail($sformatf("%s: IRQ_STATUS %02h lacks %05b after %0d cycles", what, value[4:0], mask, limit));
        return;
      end
    end
  endtask

  // STATUS after a command, allowing for the two cfg_clk cycles of age in section 7
  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    wait_clk(8);
    read_status(value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: STATUS reads %08h, expected %08h under mask %08h", what, value, expected, mask));
  endtask

  // ====================================================================
  // Case files
  // ====================================================================

  localparam int MAX_POSTS = 32768;
  localparam logic [35:0] POST_END = 36'hF_FFFF_FFFF;
  localparam logic [43:0] REG_END  = 44'hFFF_FFFF_FFFF;
  localparam logic [47:0] EVENT_END = 48'hFFFF_FFFF_FFFF;

  string       case_name = "";
  logic [43:0] case_regs   [0:255];
  logic [43:0] case_render [0:255];
  logic [35:0] case_dem    [0:MAX_POSTS-1];
  logic [35:0] case_sweep  [0:MAX_POSTS-1];
  logic [11:0] case_window [0:4095];
  logic [31:0] case_meta   [0:7];
  logic [47:0] case_events [0:63];
  int          dem_posts   = 0;
  int          sweep_posts = 0;
  int          region_x0, region_y0, region_w, region_h;
  int          dem_rows, sweep_dir;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string dir;
    string files [5] = '{"regs.hex", "dem.hex", "dem_sweep.hex", "window.hex", "meta.hex"};
    dir = {"tests/cases/", name, "/"};
    foreach (files[i])
      if (!file_exists({dir, files[i]})) begin
        fail($sformatf("case file %s%s is missing", dir, files[i]));
        end_run();
      end
    foreach (case_regs[i])   case_regs[i]   = REG_END;
    foreach (case_render[i]) case_render[i] = REG_END;
    foreach (case_dem[i])    case_dem[i]    = POST_END;
    foreach (case_sweep[i])  case_sweep[i]  = POST_END;
    foreach (case_window[i]) case_window[i] = '0;
    foreach (case_meta[i])   case_meta[i]   = '0;
    foreach (case_events[i]) case_events[i] = EVENT_END;
    $readmemh({dir, "regs.hex"},      case_regs);
    $readmemh({dir, "dem.hex"},       case_dem);
    $readmemh({dir, "dem_sweep.hex"}, case_sweep);
    $readmemh({dir, "window.hex"},    case_window);
    $readmemh({dir, "meta.hex"},      case_meta);
    if (file_exists({dir, "regs_render.hex"}))
      $readmemh({dir, "regs_render.hex"}, case_render);
    if (file_exists({dir, "events.hex"}))
      $readmemh({dir, "events.hex"}, case_events);
    case_name = name;

    dem_posts = 0;
    while (dem_posts < MAX_POSTS && case_dem[dem_posts] != POST_END) dem_posts++;
    sweep_posts = 0;
    while (sweep_posts < MAX_POSTS && case_sweep[sweep_posts] != POST_END) sweep_posts++;

    // Parameters that the bench needs for pacing and checks
    region_x0 = 0; region_y0 = 0; region_w = 0; region_h = 0;
    dem_rows = 0; sweep_dir = 0;
    for (int i = 0; i < 256 && case_regs[i] != REG_END; i++)
      take_case_parameter(case_regs[i]);
    note($sformatf("case %s: %0d render posts, %0d sweep posts, region %0dx%0d at (%0d,%0d), %0d triangles",
                   name, dem_posts, sweep_posts, region_w, region_h, region_x0, region_y0, case_meta[1]));
    if (dem_posts == 0 || sweep_posts == 0)
      fail($sformatf("case %s has an empty post stream", name));
  endtask

  function automatic void take_case_parameter(logic [43:0] write);
    case (write[43:32])
      ADDR_REGION_X0: region_x0 = int'(write[11:0]);
      ADDR_REGION_Y0: region_y0 = int'(write[11:0]);
      ADDR_REGION_W:  region_w  = int'(write[7:0]);
      ADDR_REGION_H:  region_h  = int'(write[7:0]);
      ADDR_DEM_ROWS:  dem_rows  = int'(write[12:0]);
      ADDR_SWEEP_DIR: sweep_dir = int'(write[0]);
      default: ;
    endcase
  endfunction

  task automatic write_case_regs();
    for (int i = 0; i < 256 && case_regs[i] != REG_END; i++)
      reg_write(case_regs[i][43:32], case_regs[i][31:0]);
  endtask

  // Writes of regs_render.hex, made once the sweep has finished. The render
  // uses them and the mask of that sweep (section 4.2).
  task automatic write_case_render_regs();
    int count;
    count = 0;
    for (int i = 0; i < 256 && case_render[i] != REG_END; i++) begin
      reg_write(case_render[i][43:32], case_render[i][31:0]);
      take_case_parameter(case_render[i]);
      count++;
    end
    if (count != 0)
      note($sformatf("case %s: %0d register writes after the sweep, render region %0dx%0d at (%0d,%0d)",
                     case_name, count, region_w, region_h, region_x0, region_y0));
  endtask

  // ====================================================================
  // Post streams
  // ====================================================================

  function automatic logic [35:0] stream_word(bit sweep_stream, int i);
    return sweep_stream ? case_sweep[i] : case_dem[i];
  endfunction

  function automatic int stream_length(bit sweep_stream);
    return sweep_stream ? sweep_posts : dem_posts;
  endfunction

  // Index of the first region post, with the row and column counters of section 3.1
  function automatic int first_region_post(bit sweep_stream, bit reverse);
    int row;
    int col;
    logic [35:0] word;
    row = 0;
    col = 0;
    for (int i = 0; i < stream_length(sweep_stream); i++) begin
      word = stream_word(sweep_stream, i);
      if (word[POST_FRAME_START]) begin
        col = 0;
        row = reverse ? dem_rows - 1 : 0;
      end else if (word[POST_ROW_START]) begin
        col = 0;
        row = reverse ? row - 1 : row + 1;
      end else begin
        col++;
      end
      if (row >= region_y0 && row < region_y0 + region_h && col >= region_x0 && col < region_x0 + region_w)
        return i;
    end
    return -1;
  endfunction

  function automatic logic [33:0] post_entry(logic [35:0] word, bit mark);
    return {mark, word[32], word[31:0]};
  endfunction

  task automatic wait_dem_drained(input longint limit, input string what);
    longint start;
    start = cyc;
    while (dem_queue.size() != 0) begin
      @(clk_tick);
      if (cyc - start > limit) begin
        fail($sformatf("%s: post stream not taken within %0d cycles (%0d posts left)", what, limit, dem_queue.size()));
        dem_queue.delete();
        return;
      end
    end
  endtask

  // Whole stream at one post per cycle; the given post is marked
  task automatic push_stream(input bit sweep_stream, input int from, input int to, input int mark_index);
    for (int i = from; i < to; i++)
      dem_queue.push_back(post_entry(stream_word(sweep_stream, i), i == mark_index));
  endtask

  // ====================================================================
  // Render poller
  // ====================================================================

  // Alternates STATUS and TRIANGLES reads while a render runs. STATUS feeds the
  // ROOM pacing, TRIANGLES the rate figure.
  bit          poll_run          = 1'b0;
  bit          poll_busy         = 1'b0;
  logic [31:0] poll_status       = '0;
  longint      poll_status_edge  = -1;
  bit          poll_triangles    = 1'b0;
  int          tri_expected      = 0;
  logic [15:0] tri_last_value    = '0;
  logic [15:0] tri_first_value   = '0;
  longint      tri_first_edge    = -1;
  longint      tri_final_edge    = -1;
  bit          poll_overrun_seen = 1'b0;
  bit          trace_poll        = 1'b0;

  task automatic poller();
    logic [31:0] value;
    longint      edge_no;
    bit          ok;
    poll_busy = 1'b1;
    while (poll_run) begin
      axi_read_timed(ADDR_STATUS, value, edge_no, ok);
      if (trace_poll) begin
        logic [31:0] level;
        longint      level_edge;
        bit          level_ok;
        axi_read_timed(ADDR_QUEUE_LEVEL, level, level_edge, level_ok);
        $display("poll edge %0d: STATUS %08h QUEUE_LEVEL %0d TRIANGLES %0d posts taken %0d", edge_no, value, level, tri_last_value, dem_accept_count);
      end
      if (ok) begin
        poll_status      = value;
        poll_status_edge = edge_no;
        if (value[ST_OVERRUN]) poll_overrun_seen = 1'b1;
      end
      if (poll_triangles) begin
        axi_read_timed(ADDR_TRIANGLES, value, edge_no, ok);
        if (ok) begin
          if (value[15:0] < tri_last_value)
            fail($sformatf("TRIANGLES fell from %0d to %0d during the render pass", tri_last_value, value[15:0]));
          if (int'(value[15:0]) > tri_expected)
            fail($sformatf("TRIANGLES reads %0d, above the %0d triangles of the region", value[15:0], tri_expected));
          tri_last_value = value[15:0];
          if (value[15:0] != 0 && tri_first_edge < 0) begin
            tri_first_edge  = edge_no;
            tri_first_value = value[15:0];
          end
          if (int'(value[15:0]) == tri_expected && tri_final_edge < 0)
            tri_final_edge = edge_no;
        end
      end
    end
    poll_busy = 1'b0;
  endtask

  task automatic start_poller(input bit triangles);
    poll_run          = 1'b1;
    poll_status_edge  = -1;
    poll_triangles    = triangles;
    tri_last_value    = '0;
    tri_first_edge    = -1;
    tri_final_edge    = -1;
    poll_overrun_seen = 1'b0;
    fork
      poller();
    join_none
    wait_clk(1);
  endtask

  task automatic stop_poller();
    poll_run = 1'b0;
    while (poll_busy) @(clk_tick);
  endtask

  // ROOM from a STATUS read taken no earlier than the given edge
  int room_settle = 16;

  task automatic wait_room(input longint earliest, input longint limit, input string what);
    longint start;
    start = cyc;
    forever begin
      if (poll_status_edge >= earliest && poll_status[ST_ROOM]) return;
      @(clk_tick);
      if (cyc - start > limit) begin
        fail($sformatf("%s: STATUS.ROOM not set within %0d cycles (last STATUS %08h)", what, limit, poll_status));
        return;
      end
    end
  endtask

  // Render stream by model rows. With pacing, each row that holds region posts
  // waits for ROOM in a STATUS read taken after the previous region row had
  // entered the instance (section 4.3). The poller must run.
  task automatic send_render_stream(input bit pace, input string what);
    int     row;
    int     first;
    int     next;
    bit     region_row;
    longint last_region_edge;
    first            = 0;
    row              = 0;
    last_region_edge = 0;
    dem_mark_edge    = -1;
    while (first < dem_posts) begin
      next = first + 1;
      while (next < dem_posts && !case_dem[next][POST_ROW_START] && !case_dem[next][POST_FRAME_START]) next++;
      if (case_dem[first][POST_FRAME_START]) row = 0;
      region_row = (row >= region_y0) && (row < region_y0 + region_h) && (region_x0 < next - first);
      if (pace && region_row) begin
        wait_dem_drained(100000, what);
        if (dem_mark_edge >= 0) last_region_edge = dem_mark_edge;
        wait_room(last_region_edge + room_settle, 200000, $sformatf("%s, model row %0d", what, row));
      end
      for (int i = first; i < next; i++)
        dem_queue.push_back(post_entry(case_dem[i], region_row && i == next - 1));
      first = next;
      row++;
    end
    wait_dem_drained(200000, what);
  endtask

  // Render stream in a forked branch, with a flag for its end
  bit sender_busy = 1'b0;

  task automatic fork_render_stream(input string what);
    sender_busy = 1'b1;
    send_render_stream(1'b1, what);
    sender_busy = 1'b0;
  endtask

  task automatic wait_sender(input longint limit, input string what);
    longint start;
    start = cyc;
    while (sender_busy) begin
      @(clk_tick);
      if (cyc - start > limit) begin
        fail($sformatf("%s: render stream not finished within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // ====================================================================
  // Frame steps
  // ====================================================================

  longint sweep_first_edge  = -1;
  longint sweep_done_edge   = -1;

  task automatic do_sweep(input bit measure);
    logic [31:0] value;
    int          mark;
    phase = $sformatf("%s sweep", case_name);
    clear_irq(IRQ_ALL);
    if (measure) begin
      reg_write(ADDR_IRQ_ENABLE, {27'h0, IRQ_SWEEP});
      irq_rise_edge = -1;
    end
    command(CMD_SWEEP);
    expect_status(32'h1, STATUS_BUSY_MASK, "SWEEP_BUSY after the SWEEP command");

    mark = first_region_post(1'b1, sweep_dir != 0);
    dem_mark_edge = -1;
    clk_align();
    push_stream(1'b1, 0, sweep_posts, mark);
    wait_dem_drained(4 * sweep_posts + 1000, "sweep stream");
    sweep_first_edge = dem_mark_edge;

    wait_irq(IRQ_SWEEP, 20000, "SWEEP_DONE", value);
    if (value[4]) fail($sformatf("ERROR set with SWEEP_DONE (IRQ_STATUS %02h)", value[4:0]));
    sweep_done_edge = irq_rise_edge;
    clear_irq(IRQ_ALL);
    expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after the sweep");
  endtask

  task automatic do_zclear();
    logic [31:0] value;
    phase = $sformatf("%s clear", case_name);
    clear_irq(IRQ_ALL);
    command(CMD_ZCLEAR);
    expect_status(32'h8, STATUS_BUSY_MASK, "ZCLEAR_BUSY after the ZCLEAR command");
    wait_irq(IRQ_ZCLEAR, 4000, "ZCLEAR_DONE", value);
    if (value[4]) fail($sformatf("ERROR set with ZCLEAR_DONE (IRQ_STATUS %02h)", value[4:0]));
    clear_irq(IRQ_ALL);
    expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after the clear");
  endtask

  task automatic do_render(input bit measure);
    logic [31:0] value;
    phase = $sformatf("%s render", case_name);
    clear_irq(IRQ_ALL);
    command(CMD_RENDER);
    expect_status(32'h2, STATUS_BUSY_MASK, "RENDER_BUSY after the RENDER command");
    tri_expected = int'(case_meta[1]);
    start_poller(measure);
    send_render_stream(1'b1, "render stream");
    wait_irq(IRQ_RENDER, 40 * tri_expected + 20000, "RENDER_DONE", value);
    stop_poller();
    if (value[4]) fail($sformatf("ERROR set with RENDER_DONE (IRQ_STATUS %02h)", value[4:0]));
    if (poll_overrun_seen) fail("OVERRUN seen during a render paced by STATUS.ROOM");
    clear_irq(IRQ_ALL);
    expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after the render");
    reg_expect(ADDR_TRIANGLES, case_meta[1], 32'hFFFF, "TRIANGLES after the render");
    reg_expect(ADDR_QUEUE_LEVEL, 32'h0, 32'h1FF, "QUEUE_LEVEL after the render");
    reg_read(ADDR_FRAG_PEAK, value);
    if (case_meta[3] != 0 && (value[2:0] < 1 || value[2:0] > 4))
      fail($sformatf("FRAG_PEAK reads %0d after a render with %0d fragments", value[2:0], case_meta[3]));
  endtask

  // Compare the collected own window
  task automatic check_window(input int position, input bit frame_error, input bit compare_shade, input string what);
    int mismatches;
    int field_errors;
    int last_errors;
    own_beat_t beat;
    mismatches   = 0;
    field_errors = 0;
    last_errors  = 0;
    if (own_beats.size() != 4096)
      fail($sformatf("%s: the readout sent %0d beats, expected 4096", what, own_beats.size()));
    for (int i = 0; i < own_beats.size() && i < 4096; i++) begin
      beat = own_beats[i];
      if (beat.last != (i == 4095)) begin
        if (last_errors < 3)
          note($sformatf("%s: pixel %0d has tlast %0d", what, i, beat.last));
        last_errors++;
      end
      if (beat.data[15:14] != position[1:0] || beat.data[13] != frame_error || beat.data[12] != 1'b0) begin
        if (field_errors < 3)
          note($sformatf("%s: pixel %0d word %04h, expected POSITION %0d FRAME_ERR %0d and bit 12 clear",
                         what, i, beat.data, position, frame_error));
        field_errors++;
      end
      if (compare_shade && beat.data[11:0] != case_window[i]) begin
        if (mismatches < 8)
          note($sformatf("%s: pixel (%0d,%0d) shade %03h, expected %03h", what, i % 64, i / 64, beat.data[11:0], case_window[i]));
        mismatches++;
      end
    end
    if (last_errors != 0)
      fail($sformatf("%s: %0d beats with tlast other than on pixel 4095 (3.2)", what, last_errors));
    if (field_errors != 0)
      fail($sformatf("%s: %0d readout words with wrong POSITION, FRAME_ERR or reserved bit (3.2)", what, field_errors));
    if (mismatches != 0)
      fail($sformatf("%s: %0d of 4096 pixels differ from window.hex of case %s", what, mismatches, case_name));
  endtask

  task automatic do_readout(input int position, input bit frame_error, input bit compare_shade);
    logic [31:0] value;
    phase = $sformatf("%s readout", case_name);
    clear_irq(IRQ_ALL);
    own_beats.delete();
    own_allowed = 1'b1;
    command(CMD_READOUT);
    wait_irq(IRQ_READOUT, 20000, "READOUT_DONE", value);
    wait_clk(8);
    own_allowed = 1'b0;
    if (value[4]) fail($sformatf("ERROR set with READOUT_DONE (IRQ_STATUS %02h)", value[4:0]));
    clear_irq(IRQ_ALL);
    check_window(position, frame_error, compare_shade, $sformatf("%s window", case_name));
    expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after the readout");
  endtask

  // Sweep, clear, render and readout of the loaded case at chain position 0
  task automatic run_frame(input string name);
    load_case(name);
    write_case_regs();
    reg_write(ADDR_CHAIN_POS, 32'h0);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    do_sweep(1'b0);
    write_case_render_regs();
    do_zclear();
    do_render(1'b0);
    do_readout(0, 1'b0, 1'b1);
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  // rst_n low for n clk cycles. The first edge that samples it low is a cfg_clk
  // edge or not, as asked. The sampler records that edge in rst_first_low.
  task automatic pulse_core_reset(input int n, input bit on_cfg_edge);
    clk_align();
    if ((((cyc + 1) % 2) == 0) != on_cfg_edge) @(clk_tick);
    rst_n <= 1'b0;
    repeat (n) @(clk_tick);
    rst_n <= 1'b1;
  endtask

  // cfg_rst_n low for n cfg_clk cycles, recorded in cfg_rst_first_low
  task automatic pulse_cfg_reset(input int n);
    cfg_align();
    cfg_rst_n <= 1'b0;
    repeat (n) @(cfg_tick);
    cfg_rst_n <= 1'b1;
  endtask

  // Results of transfers started in forked branches
  logic [31:0] fork_read_value;
  longint      fork_read_edge;
  longint      fork_aw_edge;
  longint      fork_w_edge;
  bit          fork_write_ok;
  longint      fork_accept_edge;

  task automatic fork_read(input logic [11:0] addr);
    logic [31:0] value;
    longint      edge_no;
    bit          ok;
    axi_read_timed(addr, value, edge_no, ok);
    fork_read_value = value;
    fork_read_edge  = edge_no;
  endtask

  task automatic fork_write(input logic [11:0] addr, input logic [31:0] data, input int aw_delay);
    longint aw_edge;
    longint w_edge;
    bit     ok;
    axi_write_timed(addr, data, 4'hF, aw_delay, 0, aw_edge, w_edge, ok);
    fork_aw_edge  = aw_edge;
    fork_w_edge   = w_edge;
    fork_write_ok = ok;
  endtask

  task automatic fork_command(input logic [3:0] bits);
    longint accept_edge;
    command_timed(bits, accept_edge);
    fork_accept_edge = accept_edge;
  endtask

  task automatic init_reset();
    phase = "initial reset";
    rst_n     <= 1'b0;
    cfg_rst_n <= 1'b0;
    wait_clk(8);
    checks_armed = 1'b1;
    cfg_align();
    rst_n     <= 1'b1;
    cfg_rst_n <= 1'b1;
    wait_clk(8);
    mirror_clear();
  endtask
