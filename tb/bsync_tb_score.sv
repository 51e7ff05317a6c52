package bsync_tb_score_pkg;
  import bsync_tb_pkg::*;

  localparam int MODE_NORMAL = 0;
  localparam int MODE_ERROR = 1;
  localparam int MODE_MAYBE_ERROR = 2;
  localparam int MODE_OPEN = 3;

  typedef struct {
    bit         valid;
    int         length;
    int         count;
    logic [5:0] attributes;
    longint     open_edge;
    longint     last_edge;
    int         id;
  } line_t;

  typedef struct {
    bit          valid;
    bit          opens;
    logic [5:0]  attributes;
    logic [31:0] data_h;
    logic [31:0] data_v;
  } slot_t;

  typedef struct {
    longint      edge_index;
    logic [31:0] data_h;
    logic [31:0] data_v;
  } taken_t;

  class Scoreboard;
    int seq_depth = 32;
    real core_period = 12.0;
    real bus_period = 20.0;

    // table words as the bus sees them, with a second value while a load's outcome is open
    logic [31:0] word_value[int];
    logic [31:0] word_other[int];

    // registers
    bit          run;
    bit          restart;
    int          seq_len;
    logic [2:0]  error_flags;
    logic [31:0] line_count;
    logic [31:0] burst_count;
    logic [31:0] out_line_count;
    int          entry;
    int          line_index;
    bit          in_reset;

    // a restart clears OUT_LINE_COUNT at the first clk_half edge from this edge on
    bit          out_clear_pending;
    longint      out_clear_edge;
    bit          count_opens;

    // register writes aimed at a known execution cycle, applied at the edge after it
    bit          aimed[int];
    longint      aimed_edge[$];
    int          aimed_index[$];
    logic [31:0] aimed_data[$];

    // burst copied from its entry
    bit          burst_valid;
    int          burst_subswath;
    int          burst_blocks;
    int          burst_lines;
    int          burst_overlap_start;
    int          burst_overlap_end;
    logic [31:0] burst_phase_offset;
    logic [31:0] burst_rate_offset;

    // the open line and the one in its notice
    line_t open_line;
    line_t notice_line;
    logic [31:0] nodes[2][256];
    logic [31:0] slopes[2][256];
    int next_line_id;
    longint last_accept;

    // expected east slot of each input edge
    slot_t ring[64];
    longint edge_count;

    // samples in order, for the latency figures
    taken_t taken[$];

    logic [5:0] tag_attributes;
    logic [5:0] beat_attributes;
    bit relaxed;
    bit relaxed_cut;
    bit order_only;
    bit trace;
    bit blind;
    logic [1:0] order_valid;
    logic [127:0] order_data;
    int order_matched;

    // registers that move with traffic, with the times of their changes
    realtime history_time[5][$];
    logic [31:0] history_value[5][$];

    // resets as the bench drove them
    realtime core_falls[$];
    realtime core_rises[$];

    // figures and coverage
    longint window_cycles;
    longint samples_out;
    longint beats_checked;
    int latency_max;
    int latency_min;
    int spread_max;
    int spread_min;
    int first_in_slot[2];
    int count_short;
    int count_ignored;
    int count_orphan;
    int count_reseed;
    int count_accepted;
    int count_stopped;
    int count_unmatched;
    int bus_transfers;
    int bus_errors;
    longint last_take_edge;

    function new();
      slot_t empty_slot;
      empty_slot = '{valid: 0, opens: 0, attributes: '0, data_h: '0, data_v: '0};
      foreach (ring[i])
        ring[i] = empty_slot;
      open_line = '{valid: 0, length: 0, count: 0, attributes: '0, open_edge: 0, last_edge: 0, id: 0};
      notice_line = open_line;
      next_line_id = 0;
      edge_count = 0;
      tag_attributes = '0;
      relaxed = 0;
      relaxed_cut = 0;
      order_only = 0;
      blind = 0;
      count_opens = 1;
      order_valid = '0;
      order_data = '0;
      order_matched = 0;
      window_cycles = 0;
      samples_out = 0;
      beats_checked = 0;
      latency_max = -1;
      latency_min = 1000;
      spread_max = -1000;
      spread_min = 1000;
      first_in_slot = '{0, 0};
      count_short = 0;
      count_ignored = 0;
      count_orphan = 0;
      count_reseed = 0;
      count_accepted = 0;
      count_stopped = 0;
      count_unmatched = 0;
      bus_transfers = 0;
      bus_errors = 0;
      last_take_edge = -100;
      reset_registers();
    endfunction

    // word mirror

    function bit word_known(logic [15:0] address);
      return word_value.exists(int'(address)) && !word_other.exists(int'(address));
    endfunction

    function logic [31:0] word(logic [15:0] address);
      if (!word_value.exists(int'(address))) begin
        fail($sformatf("bench uses word %h before loading it", address));
        return '0;
      end
      if (word_other.exists(int'(address)))
        fail($sformatf("bench uses word %h while a load of it is open", address));
      return word_value[int'(address)];
    endfunction

    function void set_word(logic [15:0] address, logic [31:0] value);
      word_value[int'(address)] = value;
      if (word_other.exists(int'(address)))
        word_other.delete(int'(address));
    endfunction

    // a load that may or may not have taken effect
    function void open_word(logic [15:0] address, logic [31:0] value);
      if (!word_value.exists(int'(address)) || word_other.exists(int'(address))) begin
        word_value.delete(int'(address));
        word_other.delete(int'(address));
        return;
      end
      if (word_value[int'(address)] != value)
        word_other[int'(address)] = value;
    endfunction

    // a curvature load raced the engine's read: the run rate of the block holds either sum
    function void race_curvature(int block, logic [31:0] old_value, logic [31:0] new_value);
      logic [15:0] address;
      address = RUN_RATE_BASE + 16'(4 * block);
      if (word_value.exists(int'(address)) && old_value != new_value)
        word_other[int'(address)] = word_value[int'(address)] - old_value + new_value;
    endfunction

    // a read settles an open word; 0 when the value fits neither
    function bit read_word(logic [15:0] address, logic [31:0] value);
      if (!word_value.exists(int'(address)))
        return 1;
      if (word_value[int'(address)] == value) begin
        word_other.delete(int'(address));
        return 1;
      end
      if (word_other.exists(int'(address)) && word_other[int'(address)] == value) begin
        word_value[int'(address)] = value;
        word_other.delete(int'(address));
        return 1;
      end
      return 0;
    endfunction

    // registers

    function logic [31:0] status_word();
      return {16'(line_index), 7'd0, open_line.valid, 2'd0, 6'(entry)};
    endfunction

    function logic [31:0] register_now(int index);
      case (index)
        0: return {31'd0, run};
        1: return 32'(seq_len);
        2: return status_word();
        3: return {29'd0, error_flags};
        4: return line_count;
        5: return burst_count;
        6: return out_line_count;
        default: return {16'd0, 8'(LATENCY), 1'b0, 7'(seq_depth)};
      endcase
    endfunction

    function void note(int which, logic [31:0] value);
      int n;
      n = history_value[which].size();
      if (n != 0 && history_value[which][n - 1] == value)
        return;
      history_time[which].push_back($realtime);
      history_value[which].push_back(value);
      if (history_time[which].size() > 512) begin
        void'(history_time[which].pop_front());
        void'(history_value[which].pop_front());
      end
    endfunction

    function void note_all();
      note(0, status_word());
      note(1, {29'd0, error_flags});
      note(2, line_count);
      note(3, burst_count);
      note(4, out_line_count);
    endfunction

    // a register that moves: any value it held between the two times
    function bit moving_fits(int which, realtime from, realtime till, logic [31:0] value);
      for (int i = history_time[which].size() - 1; i >= 0; i--) begin
        if (history_time[which][i] <= till && history_value[which][i] == value)
          return 1;
        if (history_time[which][i] < from)
          break;
      end
      return 0;
    endfunction

    function void reset_registers();
      run = 0;
      restart = 1;
      seq_len = 1;
      error_flags = '0;
      line_count = '0;
      burst_count = '0;
      out_line_count = '0;
      out_clear_pending = 0;
      aimed.delete();
      aimed_edge.delete();
      aimed_index.delete();
      aimed_data.delete();
      entry = 0;
      line_index = 0;
      burst_valid = 0;
      open_line.valid = 0;
      notice_line.valid = 0;
      last_accept = -100;
      note_all();
    endfunction

    function void core_reset_fall(bit test_mode);
      if (trace)
        $display("trace %0.1f ns: core reset", $realtime);
      core_falls.push_back($realtime);
      relaxed = !test_mode;
      relaxed_cut = 0;
      in_reset = 1;
      reset_registers();
    endfunction

    function void core_reset_rise();
      core_rises.push_back($realtime);
      in_reset = 0;
      relaxed = 0;
      relaxed_cut = 0;
      tag_attributes = '0;
      foreach (ring[i])
        ring[i].valid = 0;
      taken.delete();
      reset_registers();
    endfunction

    function void write_register(int index, logic [31:0] data);
      if (trace)
        $display("trace %0.1f ns: register %0d written %h", $realtime, index, data);
      case (index)
        0: begin
          if (data[0] && !run) begin
            restart = 1;
            clear_counters();
          end
          run = data[0];
        end
        1: seq_len = int'(data[6:0]);
        3: error_flags &= ~data[2:0];
        default: ;
      endcase
      note_all();
    endfunction

    // a restart executed in cycle W, applied at edge W+1: the clk_core counters at once,
    // OUT_LINE_COUNT at the first clk_half edge from W+2 on
    function void clear_counters();
      if (trace)
        $display("trace %0.1f ns: restart, counters cleared at edge %0d", $realtime, edge_count);
      line_count = '0;
      burst_count = '0;
      out_clear_pending = 1;
      out_clear_edge = edge_count + 1;
    endfunction

    // a register write that the core executes in the cycle of the given edge
    function void aim_write(int id, longint edge_index, int index, logic [31:0] data);
      aimed[id] = 1;
      aimed_edge.push_back(edge_index);
      aimed_index.push_back(index);
      aimed_data.push_back(data);
    endfunction

    function void apply_aimed();
      while (aimed_edge.size() != 0 && aimed_edge[0] < edge_count) begin
        if (aimed_edge[0] + 1 != edge_count)
          fail($sformatf("register write aimed at edge %0d applied at edge %0d", aimed_edge[0], edge_count));
        write_register(aimed_index[0], aimed_data[0]);
        void'(aimed_edge.pop_front());
        void'(aimed_index.pop_front());
        void'(aimed_data.pop_front());
      end
    endfunction

    // the run tables after a stretch in which the bench did not follow the lines
    function void forget_run_tables();
      for (int b = 0; b < 256; b++) begin
        word_value.delete(int'(RUN_PHASE_BASE + 16'(4 * b)));
        word_other.delete(int'(RUN_PHASE_BASE + 16'(4 * b)));
        word_value.delete(int'(RUN_RATE_BASE + 16'(4 * b)));
        word_other.delete(int'(RUN_RATE_BASE + 16'(4 * b)));
      end
    endfunction

    // engine: node phases and slopes of a line, and the write-back
    function void engine(int slot, bit reseed);
      logic [31:0] phase;
      logic [31:0] rate;
      for (int b = 0; b < burst_blocks; b++) begin
        if (reseed) begin
          phase = word(table_address(0, burst_subswath, b)) + burst_phase_offset;
          rate = word(table_address(1, burst_subswath, b)) + burst_rate_offset;
        end else begin
          phase = word(RUN_PHASE_BASE + 16'(4 * b));
          rate = word(RUN_RATE_BASE + 16'(4 * b));
        end
        nodes[slot][b] = phase;
        set_word(RUN_PHASE_BASE + 16'(4 * b), phase + rate);
        set_word(RUN_RATE_BASE + 16'(4 * b), rate + word(table_address(2, burst_subswath, b)));
      end
      for (int b = 0; b + 1 < burst_blocks; b++)
        slopes[slot][b] = nodes[slot][b + 1] - nodes[slot][b];
      slopes[slot][burst_blocks - 1] = slopes[slot][burst_blocks - 2];
    endfunction

    function void accept_line();
      bit burst_done;
      logic [5:0] attributes;
      logic [31:0] w0;
      logic [31:0] w1;
      burst_done = !burst_valid || line_index + 1 >= burst_lines;
      if (restart || burst_done) begin
        if (restart)
          entry = 0;
        else if (entry + 1 < seq_len)
          entry = entry + 1;
        else
          entry = 0;
        restart = 0;
        burst_valid = 1;
        w0 = word(ENTRY_BASE + 16'(16 * entry));
        w1 = word(ENTRY_BASE + 16'(16 * entry + 4));
        burst_blocks = int'(w0[8:0]);
        burst_subswath = int'(w0[13:12]);
        burst_lines = int'(w0[31:16]);
        burst_overlap_start = int'(w1[11:0]);
        burst_overlap_end = int'(w1[27:16]);
        burst_phase_offset = word(ENTRY_BASE + 16'(16 * entry + 8));
        burst_rate_offset = word(ENTRY_BASE + 16'(16 * entry + 12));
        line_index = 0;
        burst_count++;
        count_reseed++;
      end else begin
        line_index++;
      end
      line_count++;
      count_accepted++;
      last_accept = edge_count;
      engine(next_line_id % 2, line_index == 0);
      attributes[0] = line_index == 0;
      attributes[1] = line_index < burst_overlap_start;
      attributes[2] = line_index + burst_overlap_end >= burst_lines;
      attributes[4:3] = 2'(burst_subswath);
      attributes[5] = line_index == burst_lines - 1;
      notice_line = '{valid: 1, length: 8 * burst_blocks, count: 0, attributes: attributes,
                      open_edge: edge_count + NOTICE, last_edge: 0, id: next_line_id};
      next_line_id++;
    endfunction

    function void close_line();
      if (open_line.count > 0)
        window_cycles += open_line.last_edge - open_line.open_edge + 1;
      open_line.valid = 0;
    endfunction

    // one clk_core edge of the west input register
    function void step(bit valid, bit line_start, logic [31:0] data_h, logic [31:0] data_v);
      slot_t expected;
      bit changed;
      expected = '{valid: 0, opens: 0, attributes: '0, data_h: '0, data_v: '0};
      changed = 0;

      if (!in_reset && !blind) begin
        apply_aimed();
        if (notice_line.valid && notice_line.open_edge == edge_count) begin
          if (open_line.valid) begin
            error_flags |= SHORT_LINE;
            count_short++;
            close_line();
          end
          open_line = notice_line;
          notice_line.valid = 0;
          changed = 1;
        end

        if (line_start) begin
          changed = 1;
          if (trace)
            $display("trace %0.1f ns: line start at edge %0d, run %0d, last accept %0d, open %0d with %0d left",
                     $realtime, edge_count, run, last_accept, open_line.valid, open_line.length - open_line.count);
          if (!run) begin
            count_stopped++;
          end else if (edge_count - last_accept < NOTICE
                       || (open_line.valid && open_line.length - open_line.count > 8)) begin
            error_flags |= LINE_START_IGNORED;
            count_ignored++;
          end else begin
            accept_line();
          end
        end

        if (valid) begin
          if (open_line.valid) begin
            int index;
            int slot;
            logic [31:0] cs;
            index = open_line.count;
            slot = open_line.id % 2;
            cs = cos_sin(converter_angle(nodes[slot][index / 8], slopes[slot][index / 8], index % 8));
            expected.valid = 1;
            expected.opens = index == 0;
            expected.attributes = open_line.attributes;
            expected.data_h = rotate(data_h, cs);
            expected.data_v = rotate(data_v, cs);
            taken.push_back('{edge_index: edge_count, data_h: expected.data_h, data_v: expected.data_v});
            last_take_edge = edge_count;
            open_line.count++;
            open_line.last_edge = edge_count;
            if (open_line.count == open_line.length)
              close_line();
            changed = 1;
          end else if (run) begin
            error_flags |= ORPHAN_SAMPLE;
            count_orphan++;
            changed = 1;
          end
        end
      end

      ring[int'(edge_count % 64)] = expected;
      if (changed)
        note_all();
      edge_count++;
    endfunction

    // the beat launched at clk_core edge n
    function void check_beat(longint n, logic [1:0] east_valid, logic [7:0] east_tag, logic [127:0] east_data);
      logic [7:0] expected_tag;
      logic opens0;
      logic opens1;
      if (blind)
        return;
      beats_checked++;
      // a clear wins over a line whose first sample leaves at its edge
      count_opens = 1;
      if (out_clear_pending && n >= out_clear_edge) begin
        out_line_count = '0;
        out_clear_pending = 0;
        count_opens = 0;
        note_all();
      end
      beat_attributes = tag_attributes;
      opens0 = check_slot(n, 0, east_valid[0], east_data[63:0]);
      opens1 = check_slot(n, 1, east_valid[1], east_data[127:64]);
      tag_attributes = beat_attributes;
      expected_tag = {beat_attributes, opens1, opens0};
      if (east_tag !== expected_tag) begin
        if (relaxed && east_tag[1:0] === expected_tag[1:0] && east_tag[7:2] === '0)
          tag_attributes = '0;
        else
          fail($sformatf("east_tag %b, expected %b", east_tag, expected_tag));
      end
    endfunction

    // one slot of a beat; returns whether it opens a line
    function logic check_slot(longint n, int s, logic valid, logic [63:0] got);
      slot_t e;
      longint input_edge;
      input_edge = n - LATENCY + s;
      if (input_edge >= 0)
        e = ring[int'(input_edge % 64)];
      else
        e = '{valid: 0, opens: 0, attributes: '0, data_h: '0, data_v: '0};
      if (valid === 1'b1) begin
        if (relaxed && relaxed_cut)
          fail($sformatf("slot %0d valid again after the core reset cleared the output", s));
        latency_figure(n, s, got[31:0], got[63:32]);
        if (!e.valid) begin
          fail($sformatf("slot %0d valid, nothing expected (input edge %0d)", s, input_edge));
          return 1'b0;
        end
        if (got !== {e.data_v, e.data_h})
          fail($sformatf("slot %0d data V %h H %h, expected V %h H %h (input edge %0d)",
                         s, got[63:32], got[31:0], e.data_v, e.data_h, input_edge));
        beat_attributes = e.attributes;
        if (e.opens) begin
          first_in_slot[s]++;
          if (count_opens)
            out_line_count++;
          note_all();
        end
        return e.opens;
      end
      if (valid !== 1'b0)
        fail($sformatf("slot %0d valid is %b", s, valid));
      if (e.valid) begin
        if (relaxed)
          relaxed_cut = 1;
        else
          fail($sformatf("slot %0d not valid, expected V %h H %h (input edge %0d)",
                         s, e.data_v, e.data_h, input_edge));
      end
      if (got !== '0)
        fail($sformatf("slot %0d not valid but carries %h", s, got));
      return 1'b0;
    endfunction

    function void latency_figure(longint n, int s, logic [31:0] got_h, logic [31:0] got_v);
      for (int i = 0; i < taken.size() && i < 64; i++) begin
        if (taken[i].data_h == got_h && taken[i].data_v == got_v) begin
          int latency;
          latency = int'(n - taken[i].edge_index);
          latency_max = latency > latency_max ? latency : latency_max;
          latency_min = latency < latency_min ? latency : latency_min;
          spread_max = latency + s > spread_max ? latency + s : spread_max;
          spread_min = latency + s < spread_min ? latency + s : spread_min;
          samples_out++;
          for (int j = 0; j <= i; j++)
            void'(taken.pop_front());
          return;
        end
      end
      count_unmatched++;
    endfunction

    // test mode: a beat repeats the one before it, or its valid slots carry the next samples in order
    function void check_order(logic [1:0] east_valid, logic [127:0] east_data);
      if (trace)
        $display("trace %0.1f ns: test mode beat valid %b %h, next expected %h", $realtime, east_valid, east_data,
                 taken.size() != 0 ? {taken[0].data_v, taken[0].data_h} : 64'd0);
      if (east_valid != 0 && east_valid == order_valid && east_data == order_data)
        return;
      order_valid = east_valid;
      order_data = east_data;
      for (int s = 0; s < 2; s++) begin
        if (east_valid[s] === 1'b1) begin
          if (taken.size() != 0 && east_data[64 * s +: 64] == {taken[0].data_v, taken[0].data_h}) begin
            void'(taken.pop_front());
            order_matched++;
          end else begin
            fail($sformatf("test mode: slot %0d carries %h, not the next sample", s, east_data[64 * s +: 64]));
          end
        end
      end
    endfunction

    // nothing in flight: the pipeline has drained and no line start is in its notice
    function bit settled();
      return !notice_line.valid && edge_count - last_take_edge > LATENCY + 4;
    endfunction

    // settled with no line open, so that the run tables hold their final words
    function bit quiet();
      return settled() && !open_line.valid;
    endfunction

    function int current_block();
      if (!open_line.valid)
        return -1;
      return open_line.count / 8;
    endfunction

    // bus responses

    function bit refused(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size);
      region_t region;
      int index;
      int word_index;
      if (size != 3'd2 || address[1:0] != 2'b00)
        return 1;
      region = decode(address, seq_depth, index, word_index);
      if (region == REGION_NONE)
        return 1;
      if (!write)
        return 0;
      case (region)
        REGION_REGISTER: begin
          if (word_index == 2 || word_index >= 4)
            return 1;
          if (word_index == 1 && (int'(data[6:0]) < 1 || int'(data[6:0]) > seq_depth))
            return 1;
        end
        REGION_ENTRY: begin
          if (word_index == 0 && (data[13:12] == 2'd3 || int'(data[8:0]) < 2 || int'(data[8:0]) > 256
                                  || data[31:16] == '0))
            return 1;
        end
        REGION_RUN_PHASE, REGION_RUN_RATE: return 1;
        default: ;
      endcase
      return 0;
    endfunction

    function logic [31:0] stored(logic [15:0] address, logic [31:0] data);
      region_t region;
      int index;
      int word_index;
      region = decode(address, seq_depth, index, word_index);
      if (region == REGION_ENTRY && word_index == 0)
        return data & 32'hFFFF_31FF;
      if (region == REGION_ENTRY && word_index == 1)
        return data & 32'h0FFF_0FFF;
      return data;
    endfunction

    // how much the core reset leaves open for a transfer
    function int bus_mode(result_t r);
      int mode;
      mode = MODE_NORMAL;
      if (r.aborted)
        return MODE_OPEN;
      for (int i = 0; i < core_falls.size(); i++) begin
        realtime fall;
        realtime rise;
        fall = core_falls[i];
        rise = i < core_rises.size() ? core_rises[i] : 1.0e18;
        if (r.accept_time < fall && r.done_time > rise)
          return MODE_ERROR;
        if (r.accept_time < fall && r.done_time >= fall)
          return MODE_OPEN;
        if (r.accept_time >= fall && r.accept_time <= rise)
          return MODE_ERROR;
        if (r.accept_time > rise && r.accept_time <= rise + 4.0 * bus_period)
          mode = MODE_MAYBE_ERROR;
      end
      return mode;
    endfunction

    function void judge(request_t q, result_t r);
      int mode;
      bit applied;
      if (blind)
        return;
      applied = aimed.exists(q.id);
      if (applied)
        aimed.delete(q.id);
      if (r.aborted && r.accept_time < 0)
        return;
      if (!(q.select && q.trans[1]))
        return;
      mode = bus_mode(r);
      if (r.aborted) begin
        if (q.write)
          bus_check(1, q.address, q.data, q.size, 1, '0, MODE_OPEN, r.accept_time, $realtime);
        return;
      end
      bus_transfers++;
      if (r.error)
        bus_errors++;
      bus_check(q.write, q.address, q.data, q.size, r.error, r.read_data, mode, r.accept_time, r.done_time, applied);
    endfunction

    function void bus_check(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size,
                            bit got_error, logic [31:0] got_data, int mode, realtime from, realtime till,
                            bit applied = 0);
      bit bad;
      region_t region;
      int index;
      int word_index;
      string what;
      what = $sformatf("%s %h size %0d data %h", write ? "write" : "read", address, size, data);
      bad = refused(write, address, data, size);
      region = decode(address, seq_depth, index, word_index);

      if (mode == MODE_ERROR && !got_error) begin
        fail($sformatf("%s answered OKAY while the core is in reset", what));
        return;
      end
      if (got_error) begin
        if (mode == MODE_NORMAL && !bad)
          fail($sformatf("%s answered ERROR", what));
        if (mode == MODE_OPEN && write && !bad && region != REGION_REGISTER)
          open_word(address, stored(address, data));
        return;
      end
      if (bad) begin
        fail($sformatf("%s answered OKAY, expected ERROR", what));
        return;
      end

      if (write) begin
        if (region == REGION_REGISTER) begin
          if (!in_reset && !applied)
            write_register(word_index, data);
        end else begin
          set_word(address, stored(address, data));
        end
        return;
      end

      if (region == REGION_REGISTER) begin
        if (mode == MODE_OPEN)
          return;
        if (word_index == 0 || word_index == 1 || word_index == 7) begin
          if (got_data !== register_now(word_index))
            fail($sformatf("%s returned %h, expected %h", what, got_data, register_now(word_index)));
        end else begin
          int which;
          which = word_index == 2 ? 0 : word_index == 3 ? 1 : word_index - 2;
          // the count of lines sent east has no defined value when beats repeat in test mode
          if (order_only && word_index == 6)
            return;
          if (!moving_fits(which, from - 6.0 * core_period, till, got_data))
            fail($sformatf("%s returned %h, expected %h or a value held during the transfer",
                           what, got_data, register_now(word_index)));
        end
        return;
      end

      if ((region == REGION_RUN_PHASE || region == REGION_RUN_RATE) && !quiet())
        return;
      if (!read_word(address, got_data))
        fail($sformatf("%s returned %h, expected %h%s", what, got_data, word_value[int'(address)],
                       word_other.exists(int'(address)) ? $sformatf(" or %h", word_other[int'(address)]) : ""));
    endfunction

    function void report(bit workload);
      real rate;
      $display("score: %0d beats, %0d samples out, %0d lines accepted (%0d reseed), %0d short, %0d ignored, %0d orphan, %0d stopped",
               beats_checked, samples_out, count_accepted, count_reseed, count_short, count_ignored,
               count_orphan, count_stopped);
      $display("score: sample 0 of a line in slot 0 %0d times, in slot 1 %0d times", first_in_slot[0], first_in_slot[1]);
      $display("bus: %0d transfers judged, %0d answered ERROR", bus_transfers, bus_errors);
      if (count_unmatched != 0)
        fail($sformatf("%0d output samples matched no input sample", count_unmatched));
      if (taken.size() != 0 && !order_only)
        fail($sformatf("%0d samples taken but never seen east", taken.size()));
      if (workload) begin
        rate = window_cycles > 0 ? 2.0 * real'(samples_out) / real'(window_cycles) : 0.0;
        $display("FIGURE samples_per_cycle %0.3f", rate);
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE latency_spread_cycles %0d", spread_max - spread_min);
      end
    endfunction
  endclass

endpackage

module bsync_tb_score (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         west_valid,
  input  logic         west_line_start,
  input  logic [31:0]  west_data_h,
  input  logic [31:0]  west_data_v,
  input  logic         east_clk,
  input  logic [127:0] east_data,
  input  logic [1:0]   east_valid,
  input  logic [7:0]   east_tag
);
  import bsync_tb_pkg::*;
  import bsync_tb_score_pkg::*;

  Scoreboard model = new;
  bit armed = 0;
  longint half_edge = -1;

  always @(negedge core_rst_n)
    model.core_reset_fall(test_mode);

  always @(posedge core_rst_n)
    model.core_reset_rise();

  always @(posedge clk)
    model.step(west_valid, west_line_start, west_data_h, west_data_v);

  // east_clk high just after a clk_core edge marks it as a clk_half edge
  always @(posedge clk) begin
    #1;
    if (east_clk === 1'b1)
      half_edge = model.edge_count - 1;
    if (east_clk === 1'b1 && armed) begin
      if (model.order_only)
        model.check_order(east_valid, east_data);
      else
        model.check_beat(model.edge_count - 1, east_valid, east_tag, east_data);
    end
  end

endmodule
