// Reference model of bwm at transaction level: the testbench feeds it every port transfer and uses it as its scoreboard.

package bwm_ref_pkg;

  localparam int DESCRIPTORS = 512;
  localparam int SLOTS = 512;
  localparam int DIRECTIONS = 4;
  localparam int FLOWS_MAX = 64;
  localparam int CLASSES = 8;
  localparam int MAX_LENGTH = 16383;
  localparam int FRAME_QUARTER = 2560;
  localparam int EGRESS_DELAY = 8;
  localparam int DROP_DELAY = 3;
  localparam int IN_FLIGHT = 6;
  localparam int OVERDRAW_PACKETS = 4;
  localparam int TICK_MARGIN = 64;
  localparam int TICK_LAG = 24;
  localparam int STAGE_L_LEAD = 2;
  localparam int GRANT_LEAD = 4;

  // Error log

  class bwm_ref_log;
    static int errors = 0;
    static string first[$];
    static longint now = 0;

    static function void error(string text);
      errors++;
      if (errors <= 40)
        $display("MISMATCH at cycle %0d: %s", now, text);
      if (first.size() < 8)
        first.push_back(text);
    endfunction
  endclass

  function automatic void model_error(string text);
    bwm_ref_log::error(text);
  endfunction

  // Deterministic hash for stimulus that the checks can recompute

  function automatic int unsigned mix3(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = a * 32'h9E3779B1 ^ (b + 32'h7F4A7C15) * 32'h85EBCA77 ^ (c + 32'h165667B1) * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // Descriptor queues, drops and flow counters

  typedef struct {
    int handle;
    int flow;
    int length;
    longint at_edge;
    bit decided;
  } packet_t;

  class bwm_ref_queues;
    int num_flows;
    int limit[FLOWS_MAX];
    int direction[FLOWS_MAX];
    bit exact[FLOWS_MAX];
    packet_t queue[FLOWS_MAX][$];
    packet_t pending[$];
    bit in_use[65536];
    bit lost[65536];
    int held;
    longint accepted_total;
    longint released_total;
    longint dropped_total;
    longint lost_total;

    longint rel_pkts[FLOWS_MAX];
    longint rel_bytes[FLOWS_MAX];
    longint drop_pkts[FLOWS_MAX];
    int sojourn_lo[FLOWS_MAX];
    int sojourn_hi[FLOWS_MAX];
    longint drop_invalid;

    longint tick_edges[$];
    longint quarter_resets[$];

    // release port as sampled after each edge, for the edge of stage L
    longint offered_at;
    bit offered_direct;
    bit last_valid;
    longint hold_last;
    longint release_edges[$];

    function new();
      num_flows = 48;
      held = 0;
      accepted_total = 0;
      released_total = 0;
      dropped_total = 0;
      lost_total = 0;
      drop_invalid = 0;
      offered_at = -1;
      offered_direct = 0;
      last_valid = 0;
      hold_last = 0;
      for (int h = 0; h < 65536; h++) begin
        in_use[h] = 0;
        lost[h] = 0;
      end
      for (int f = 0; f < FLOWS_MAX; f++) begin
        limit[f] = DESCRIPTORS;
        direction[f] = 0;
        exact[f] = 0;
      end
      clear_counters();
    endfunction

    function void clear_counters();
      for (int f = 0; f < FLOWS_MAX; f++) begin
        rel_pkts[f] = 0;
        rel_bytes[f] = 0;
        drop_pkts[f] = 0;
        sojourn_lo[f] = 0;
        sojourn_hi[f] = 0;
      end
      drop_invalid = 0;
    endfunction

    // a core reset empties every queue and clears configuration and counters
    function void core_reset();
      for (int f = 0; f < FLOWS_MAX; f++) begin
        foreach (queue[f][i]) begin
          lost[queue[f][i].handle] = 1;
          in_use[queue[f][i].handle] = 0;
          lost_total++;
        end
        queue[f].delete();
        limit[f] = DESCRIPTORS;
        direction[f] = 0;
        exact[f] = 0;
      end
      foreach (pending[i]) begin
        if (!lost[pending[i].handle]) begin
          lost[pending[i].handle] = 1;
          in_use[pending[i].handle] = 0;
        end
      end
      pending.delete();
      held = 0;
      offered_at = -1;
      last_valid = 0;
      release_edges.delete();
      clear_counters();
    endfunction

    // The sojourn is taken in stage L, two edges before the descriptor enters the release FIFO. The
    // ports show that edge only for a descriptor that reached an empty output register; one that
    // waited behind others was granted after the sixth release before it had left.
    function void port_sample(longint at_edge, bit valid, bit hold);
      if (hold)
        hold_last = at_edge;
      if (valid && offered_at < 0) begin
        offered_at = at_edge;
        offered_direct = !last_valid && hold_last < at_edge - GRANT_LEAD;
      end
      last_valid = valid;
    endfunction

    function bit handle_free(int handle);
      return !in_use[handle];
    endfunction

    function void frame_tick(longint at_edge);
      tick_edges.push_back(at_edge);
    endfunction

    function int ticks_between(longint first_edge, longint last_edge);
      int count;
      count = 0;
      foreach (tick_edges[i])
        if (tick_edges[i] > first_edge && tick_edges[i] <= last_edge)
          count++;
      return count;
    endfunction

    // after a quarter reset T runs from 0 until the reference fsync loads it, which may tick twice more
    function void quarter_reset_tick(longint at_edge);
      quarter_resets.push_back(at_edge);
    endfunction

    function int extra_ticks(longint first_edge, longint last_edge);
      int count;
      count = 0;
      foreach (quarter_resets[i])
        if (quarter_resets[i] > first_edge && quarter_resets[i] <= last_edge)
          count += 2;
      return count;
    endfunction

    function void enqueue(longint at_edge, int flow, int length, int handle);
      packet_t p;
      if (in_use[handle])
        model_error($sformatf("enqueue of handle %0d that is still outstanding", handle));
      p.handle = handle;
      p.flow = flow;
      p.length = length;
      p.at_edge = at_edge;
      p.decided = 0;
      in_use[handle] = 1;
      lost[handle] = 0;
      accepted_total++;
      pending.push_back(p);
      if (flow < num_flows) begin
        queue[flow].push_back(p);
        held++;
      end
    endfunction

    function int position(int flow, int handle);
      foreach (queue[flow][i])
        if (queue[flow][i].handle == handle)
          return i;
      return -1;
    endfunction

    // enq_drop seen after edge: it reports the transfer of edge - DROP_DELAY
    function void drop_report(longint at_edge, bit drop, int handle);
      packet_t p;
      bit found;
      int index;
      int earlier;
      found = 0;
      while (pending.size() > 0 && pending[0].at_edge < at_edge - DROP_DELAY) begin
        p = pending.pop_front();
        decide(p, 0, 0);
      end
      if (pending.size() > 0 && pending[0].at_edge == at_edge - DROP_DELAY) begin
        p = pending.pop_front();
        found = 1;
      end
      if (!found) begin
        if (drop)
          model_error($sformatf("enq_drop with handle %0d but no enqueue %0d cycles earlier", handle, DROP_DELAY));
        return;
      end
      if (drop && handle != p.handle) begin
        model_error($sformatf("enq_drop_handle %0d, but the enqueue %0d cycles earlier carried handle %0d", handle, DROP_DELAY, p.handle));
      end
      decide(p, drop, 1);
    endfunction

    function void decide(packet_t p, bit drop, bit reported);
      int index;
      int earlier;
      if (p.flow >= num_flows) begin
        if (!drop) begin
          model_error($sformatf("enqueue of handle %0d to flow %0d (at or above NUM_FLOWS %0d) was not reported dropped", p.handle, p.flow, num_flows));
        end
        drop_invalid++;
        dropped_total++;
        in_use[p.handle] = 0;
        return;
      end
      index = position(p.flow, p.handle);
      if (index < 0) begin
        if (drop)
          model_error($sformatf("drop reported for handle %0d that already left", p.handle));
        return;
      end
      earlier = index;
      if (drop) begin
        if (earlier < limit[p.flow])
          model_error($sformatf("flow %0d dropped handle %0d while holding %0d of its limit %0d", p.flow, p.handle, earlier, limit[p.flow]));
        queue[p.flow].delete(index);
        held--;
        drop_pkts[p.flow]++;
        dropped_total++;
        in_use[p.handle] = 0;
      end else begin
        if (exact[p.flow] && earlier >= limit[p.flow])
          model_error($sformatf("flow %0d accepted handle %0d while holding %0d, at its limit %0d", p.flow, p.handle, earlier, limit[p.flow]));
        if (earlier >= limit[p.flow] + IN_FLIGHT)
          model_error($sformatf("flow %0d accepted handle %0d while holding %0d, past its limit %0d and the picks in flight", p.flow, p.handle, earlier, limit[p.flow]));
        queue[p.flow][index].decided = 1;
      end
    endfunction

    function void release_packet(longint at_edge, int dir, int flow, int length, int handle);
      packet_t p;
      int lo;
      int hi;
      longint stage_l_first;
      longint stage_l_last;

      // stage L lies between a bound from the grant and the edge before the output register
      if (offered_at < 0) begin
        model_error($sformatf("release of handle %0d that the release port never offered", handle));
        offered_at = at_edge - 1;
        offered_direct = 0;
      end
      stage_l_last = offered_at - STAGE_L_LEAD;
      if (offered_direct)
        stage_l_first = stage_l_last;
      else if (release_edges.size() == IN_FLIGHT)
        stage_l_first = release_edges[0] - GRANT_LEAD;
      else
        stage_l_first = 0;
      offered_at = -1;
      release_edges.push_back(at_edge);
      if (release_edges.size() > IN_FLIGHT)
        void'(release_edges.pop_front());

      if (lost[handle]) begin
        model_error($sformatf("release of handle %0d that a core reset emptied", handle));
        return;
      end
      if (!in_use[handle]) begin
        model_error($sformatf("release of handle %0d that is not outstanding (flow %0d)", handle, flow));
        return;
      end
      if (flow >= FLOWS_MAX || queue[flow].size() == 0) begin
        model_error($sformatf("release of handle %0d on flow %0d, which holds nothing", handle, flow));
        return;
      end
      p = queue[flow][0];
      if (p.handle != handle) begin
        model_error($sformatf("flow %0d released handle %0d, but its oldest packet is handle %0d", flow, handle, p.handle));
        if (position(flow, handle) < 0)
          return;
        p = queue[flow][position(flow, handle)];
      end
      if (p.length != length)
        model_error($sformatf("handle %0d released with length %0d, enqueued with %0d", handle, length, p.length));
      if (dir != direction[flow])
        model_error($sformatf("handle %0d of flow %0d released to direction %0d, flow is set to %0d", handle, flow, dir, direction[flow]));
      queue[flow].delete(position(flow, handle));
      held--;
      in_use[handle] = 0;
      released_total++;
      rel_pkts[flow]++;
      rel_bytes[flow] += length;

      if (stage_l_first < p.at_edge)
        stage_l_first = p.at_edge;
      lo = ticks_between(p.at_edge + TICK_MARGIN, stage_l_first - TICK_MARGIN);
      hi = ticks_between(p.at_edge - TICK_MARGIN, stage_l_last + TICK_MARGIN) + extra_ticks(p.at_edge - TICK_MARGIN, stage_l_last + TICK_MARGIN);
      if (lo > 65535)
        lo = 65535;
      if (hi > 65535)
        hi = 65535;
      if (lo > sojourn_lo[flow])
        sojourn_lo[flow] = lo;
      if (hi > sojourn_hi[flow])
        sojourn_hi[flow] = hi;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int f = 0; f < FLOWS_MAX; f++)
        count += queue[f].size();
      return count;
    endfunction

    function int flow_held(int flow);
      return queue[flow].size();
    endfunction

    function int flow_held_decided(int flow);
      int count;
      count = 0;
      foreach (queue[flow][i])
        if (queue[flow][i].decided)
          count++;
      return count;
    endfunction

    // pool of 512: enq_ready low only with every descriptor held
    function void check_pool(bit in_reset, bit enq_ready);
      int upper;
      upper = held;
      foreach (pending[i])
        if (pending[i].flow >= num_flows)
          upper++;
      if (held > DESCRIPTORS + IN_FLIGHT)
        model_error($sformatf("%0d descriptors held at the ports, more than the pool of %0d and the picks in flight", held, DESCRIPTORS));
      if (!in_reset && !enq_ready && upper < DESCRIPTORS - 2)
        model_error($sformatf("enq_ready low with only %0d descriptors held", upper));
    endfunction

    function void check_counter(string name, int flow, longint value);
      longint expected;
      if (name == "REL_PKTS")
        expected = rel_pkts[flow] & 32'hFFFFFFFF;
      else if (name == "REL_BYTES")
        expected = rel_bytes[flow] & 32'hFFFFFFFF;
      else if (name == "DROP_PKTS")
        expected = drop_pkts[flow] > 65535 ? 65535 : drop_pkts[flow];
      else if (name == "DROP_INVALID")
        expected = drop_invalid > 65535 ? 65535 : drop_invalid;
      else begin
        if (value < sojourn_lo[flow] || value > sojourn_hi[flow])
          model_error($sformatf("MAX_SOJOURN[%0d] reads %0d, expected %0d to %0d", flow, value, sojourn_lo[flow], sojourn_hi[flow]));
        return;
      end
      if (value != expected)
        model_error($sformatf("%s[%0d] reads %0d, expected %0d", name, flow, value, expected));
    endfunction

    function void clear_counter(string name, int flow);
      if (name == "REL_PKTS")
        rel_pkts[flow] = 0;
      else if (name == "REL_BYTES")
        rel_bytes[flow] = 0;
      else if (name == "DROP_PKTS")
        drop_pkts[flow] = 0;
      else if (name == "DROP_INVALID")
        drop_invalid = 0;
      else begin
        sojourn_lo[flow] = 0;
        sojourn_hi[flow] = 0;
      end
    endfunction
  endclass

  // Token bucket bound: released bytes in any window stay within burst, rate and four packets

  class bwm_ref_buckets;
    longint rate[FLOWS_MAX];
    longint burst[FLOWS_MAX];
    longint sum[FLOWS_MAX];
    longint min_term[FLOWS_MAX];
    longint worst[FLOWS_MAX];
    int longest[FLOWS_MAX];
    bit started[FLOWS_MAX];
    longint slack_cycles;

    function new();
      slack_cycles = 16;
      for (int f = 0; f < FLOWS_MAX; f++) begin
        rate[f] = 0;
        burst[f] = 0;
        restart(f);
      end
    endfunction

    function void restart(int flow);
      sum[flow] = 0;
      min_term[flow] = 0;
      worst[flow] = -(longint'(1) << 60);
      longest[flow] = 0;
      started[flow] = 0;
    endfunction

    function void configure(int flow, longint new_rate, longint new_burst);
      rate[flow] = new_rate;
      burst[flow] = new_burst;
      restart(flow);
    endfunction

    // rate in 2^-16 byte per core cycle, sums kept in the same unit
    function void debit(int flow, int length, longint at_edge);
      longint term;
      longint excess;
      longint bound;
      term = sum[flow] - rate[flow] * at_edge;
      if (!started[flow] || term < min_term[flow])
        min_term[flow] = term;
      started[flow] = 1;
      sum[flow] += longint'(length) << 16;
      if (length > longest[flow])
        longest[flow] = length;
      excess = sum[flow] - rate[flow] * at_edge - min_term[flow];
      bound = ((burst[flow] + OVERDRAW_PACKETS * longest[flow]) << 16) + rate[flow] * slack_cycles;
      if (excess - bound > worst[flow])
        worst[flow] = excess - bound;
      if (excess > bound)
        model_error($sformatf("flow %0d released %0d bytes in a window where burst %0d, rate and four packets of %0d allow %0d", flow, excess >>> 16, burst[flow], longest[flow], bound >>> 16));
    endfunction

    function longint margin(int flow);
      return -(worst[flow] >>> 16);
    endfunction
  endclass

  // Framer credits: no more releases to a direction than credits returned. A quarter reset clears the
  // count while descriptors are already picked. They leave ahead of every later pick and are charged
  // against the new credits, so once a later pick leaves, the releases since the reset are within them.

  class bwm_ref_credits;
    longint granted[DIRECTIONS];
    longint released[DIRECTIONS];
    int picked_before[DIRECTIONS];
    int picked_before_total;

    function new();
      for (int d = 0; d < DIRECTIONS; d++) begin
        granted[d] = 0;
        released[d] = 0;
        picked_before[d] = 0;
      end
      picked_before_total = 0;
    endfunction

    // A direction picks only while its credits exceed its picks in flight, so it holds no more picks
    // than its balance, and the FIFO and the descriptors held bound them all.
    function void quarter_reset(int held);
      int total;
      total = 0;
      for (int d = 0; d < DIRECTIONS; d++) begin
        if (granted[d] > released[d])
          picked_before[d] += int'(granted[d] - released[d]);
        if (picked_before[d] > IN_FLIGHT)
          picked_before[d] = IN_FLIGHT;
        total += picked_before[d];
        granted[d] = 0;
        released[d] = 0;
      end
      if (total > held)
        total = held;
      if (total > IN_FLIGHT)
        total = IN_FLIGHT;
      picked_before_total = total;
      if (total == 0)
        end_picked_before();
    endfunction

    // a core reset loses the descriptors picked before a quarter reset
    function void core_reset();
      end_picked_before();
    endfunction

    function void end_picked_before();
      picked_before_total = 0;
      for (int d = 0; d < DIRECTIONS; d++)
        picked_before[d] = 0;
    endfunction

    function void grant(int d, int count);
      granted[d] += count;
    endfunction

    function void spend(int d);
      released[d]++;
      if (picked_before_total > 0 && picked_before[d] > 0) begin
        picked_before_total--;
        picked_before[d]--;
        if (picked_before_total == 0)
          end_picked_before();
        return;
      end
      end_picked_before();
      if (released[d] > granted[d])
        model_error($sformatf("direction %0d released %0d packets on %0d framer credits since the quarter reset", d, released[d], granted[d]));
    endfunction

    // A descriptor that leaves on the core edge after the quarter domain enters reset spends its credit on
    // the next edge, while the counter is held cleared: its pick ends and no credit is charged.
    function void end_pick(int d);
      if (picked_before_total > 0 && picked_before[d] > 0) begin
        picked_before_total--;
        picked_before[d]--;
        if (picked_before_total == 0)
          end_picked_before();
      end
    endfunction

    function longint balance(int d);
      return granted[d] - released[d];
    endfunction
  endclass

  // Capacity bucket per direction: bytes per frame from the radio payload less the connected slots

  class bwm_ref_capacity;
    longint capacity[DIRECTIONS];
    int conn[DIRECTIONS];
    longint bucket[DIRECTIONS];
    longint window[DIRECTIONS];
    longint history[DIRECTIONS][$];
    int longest[DIRECTIONS];

    function new();
      for (int d = 0; d < DIRECTIONS; d++) begin
        capacity[d] = 65535;
        conn[d] = 0;
        bucket[d] = 65535;
        window[d] = 0;
        longest[d] = 0;
      end
    endfunction

    function longint credit(int d);
      return capacity[d] - conn[d];
    endfunction

    function void frame_tick();
      for (int d = 0; d < DIRECTIONS; d++) begin
        history[d].push_back(window[d]);
        window[d] = 0;
        bucket[d] = bucket[d] + credit(d);
        if (bucket[d] > credit(d))
          bucket[d] = credit(d);
      end
    endfunction

    // a tick that the design may take while its frame timer realigns after a quarter reset
    function void extra_tick();
      for (int d = 0; d < DIRECTIONS; d++) begin
        bucket[d] = bucket[d] + credit(d);
        if (bucket[d] > credit(d))
          bucket[d] = credit(d);
      end
    endfunction

    // An upper bound of the bucket, credited on the framers' frame start. The design credits it when
    // its frame tick has crossed into the core, up to TICK_LAG cycles later, and releases in between
    // still spend the old credit; the picks in flight overdraw it too.
    function void debit(int d, int length);
      longint floor_bytes;
      window[d] += length;
      if (length > longest[d])
        longest[d] = length;
      bucket[d] -= length;
      floor_bytes = (1 + IN_FLIGHT + TICK_LAG) * longest[d];
      if (bucket[d] < -floor_bytes) begin
        model_error($sformatf("direction %0d released %0d bytes beyond its capacity bucket", d, -bucket[d]));
        bucket[d] = 0;
      end
    endfunction

    function void reset_bucket(int d);
      bucket[d] = credit(d);
    endfunction
  endclass

  // TDM crossbar: map pages, ingress bytes and the egress expected from them

  class bwm_ref_xbar;
    bit [15:0] active[DIRECTIONS * SLOTS];
    bit [15:0] shadow[DIRECTIONS * SLOTS];
    bit [15:0] next_page[DIRECTIONS * SLOTS];
    bit swap_pending;
    longint swap_frames[$];
    bit candidate_current;
    bit candidate_next;
    int checked_slots;
    int mapped_matches;
    int mapped_slots;

    function new();
      clear();
    endfunction

    // after a half-domain reset both pages hold idle entries
    function void clear();
      for (int i = 0; i < DIRECTIONS * SLOTS; i++) begin
        active[i] = 16'h00FF;
        shadow[i] = 16'h00FF;
        next_page[i] = 16'h00FF;
      end
      swap_pending = 0;
      candidate_current = 1;
      candidate_next = 0;
    endfunction

    function void map_write(int slot, int dir, bit [15:0] entry);
      shadow[slot * DIRECTIONS + dir] = entry;
      if (swap_pending)
        next_page[slot * DIRECTIONS + dir] = entry;
    endfunction

    function bit [15:0] map_read(int slot, int dir);
      return shadow[slot * DIRECTIONS + dir];
    endfunction

    function void request_swap();
      swap_pending = 1;
      next_page = shadow;
    endfunction

    function int conn_count(int dir);
      int count;
      count = 0;
      for (int s = 0; s < SLOTS; s++)
        if (active[s * DIRECTIONS + dir][15])
          count++;
      return count;
    endfunction

    // ingress: byte of slot p, direction d, frame n, and the cycle of the window that strobes it
    static function bit [7:0] ingress_byte(longint frame, int dir, int slot, int cycle);
      return mix3(int'(frame), dir * 1024 + slot, cycle) >> 8;
    endfunction

    // strobes of the window: one in most windows, none in some, two in a few
    static function bit [4:0] ingress_strobes(longint frame, int dir, int slot);
      int unsigned h;
      int first;
      int second;
      h = mix3(int'(frame) + 77, dir, slot);
      first = (h >> 4) % 5;
      second = (h >> 8) % 5;
      if ((h & 31) == 0)
        return 5'b00000;
      if ((h & 31) == 1 && second != first)
        return (5'b00001 << first) | (5'b00001 << second);
      return 5'b00001 << first;
    endfunction

    static function bit [7:0] captured(longint frame, int dir, int slot);
      bit [4:0] strobes;
      bit [7:0] value;
      strobes = ingress_strobes(frame, dir, slot);
      value = 8'hFF;
      for (int c = 0; c < 5; c++)
        if (strobes[c])
          value = ingress_byte(frame, dir, slot, c);
      return value;
    endfunction

    static function bit [7:0] expected(bit [15:0] entry, longint ingress_frame);
      if (entry[15])
        return captured(ingress_frame, entry[10:9], entry[8:0]);
      return entry[7:0];
    endfunction

    function void frame_start();
      candidate_current = 1;
      candidate_next = swap_pending;
      checked_slots = 0;
      mapped_matches = 0;
      mapped_slots = 0;
    endfunction

    // one egress byte; data_valid is clear when the ingress frame behind it was not complete
    function void egress_byte(longint frame, int dir, int slot, bit [7:0] value, bit data_valid);
      bit [15:0] entry_current;
      bit [15:0] entry_next;
      bit [15:0] entry;
      bit match_current;
      bit match_next;
      bit keep_current;
      bit keep_next;
      entry_current = active[slot * DIRECTIONS + dir];
      entry_next = next_page[slot * DIRECTIONS + dir];
      match_current = (value == expected(entry_current, frame - 1)) || (!data_valid && entry_current[15]);
      match_next = (value == expected(entry_next, frame - 1)) || (!data_valid && entry_next[15]);
      keep_current = candidate_current && match_current;
      keep_next = candidate_next && match_next;
      checked_slots++;
      if (!keep_current && !keep_next) begin
        if (candidate_current && candidate_next)
          model_error($sformatf("egress frame %0d slot %0d direction %0d carried 0x%02h, expected 0x%02h (active page) or 0x%02h (new page)", frame, slot, dir, value, expected(entry_current, frame - 1), expected(entry_next, frame - 1)));
        else if (candidate_current)
          model_error($sformatf("egress frame %0d slot %0d direction %0d carried 0x%02h, expected 0x%02h (entry 0x%04h)", frame, slot, dir, value, expected(entry_current, frame - 1), entry_current));
        else
          model_error($sformatf("egress frame %0d slot %0d direction %0d carried 0x%02h, expected 0x%02h from the new page (entry 0x%04h)", frame, slot, dir, value, expected(entry_next, frame - 1), entry_next));
      end else begin
        candidate_current = keep_current;
        candidate_next = keep_next;
      end
      entry = candidate_current ? entry_current : entry_next;
      if (entry[15]) begin
        mapped_slots++;
        if (data_valid && value == expected(entry, frame - 1))
          mapped_matches++;
      end
    endfunction

    // a frame that could only be the new page takes the swap
    function void frame_end(longint frame);
      if (swap_pending && !candidate_current && candidate_next) begin
        active = next_page;
        shadow = next_page;
        swap_pending = 0;
        swap_frames.push_back(frame);
      end
    endfunction
  endclass

endpackage
