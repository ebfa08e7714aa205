`timescale 1ns/1ps

package spx_ref_pkg;

  localparam int PORTS = 8;
  localparam int BANKS = 16;
  localparam int ROWS = 256;
  localparam int WORDS = 4096;
  localparam int LATENCY = 13;
  localparam int LATENCY_BOUND = 14;
  localparam int WRITE_BANK_EDGE = 5;
  localparam int ROB_DEPTH = 14;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // register map
  localparam logic [31:0] REG_CTRL = 32'h000;
  localparam logic [31:0] REG_STATUS = 32'h004;
  localparam logic [31:0] REG_SNAPSHOT = 32'h008;
  localparam logic [31:0] REG_BIST_CTRL = 32'h00C;
  localparam logic [31:0] REG_BIST_RESULT = 32'h010;
  localparam logic [31:0] REG_COUNT = 32'h020;
  localparam int COUNTERS = 20;

  localparam logic [31:0] CTRL_MASK = 32'h0000_FF07;
  localparam logic [31:0] CTRL_RESET = 32'h0000_FF00;

  localparam int ST_CFG_BUSY = 0;
  localparam int ST_SNAP_VALID = 1;
  localparam int ST_BIST_BUSY = 2;
  localparam int ST_BIST_DONE = 3;
  localparam int ST_CORE_RESET = 4;
  localparam int ST_AWAKE = 5;

  // counter indices
  localparam int CNT_CONFLICT = 16;
  localparam int CNT_AWAKE = 19;

  function automatic logic [31:0] ctrl_value(int unsigned hash, logic [7:0] enable);
    return {16'h0, enable, 5'h0, hash[2:0]};
  endfunction

  function automatic logic [31:0] count_address(int k);
    return REG_COUNT + 32'(4 * k);
  endfunction

  // one write to one storage word
  typedef struct {
    int unsigned port;
    longint accepted;
    longint known_by;
    logic [127:0] data;
  } write_t;

  // one read waiting for its response
  typedef struct {
    int unsigned address;
    int unsigned location;
    int unsigned hash;
    longint accepted;
  } read_t;

  class spx_ref_model;

    // applied configuration, as far as the requests accepted now are concerned
    int unsigned hash;

    // storage by bank and bank word (location = bank * 256 + row)
    write_t history[WORDS][$];
    logic [127:0] base[WORDS][$];
    bit base_any[WORDS];

    read_t pending[PORTS][$];

    // counters since the last rst_n
    longint unsigned reads[PORTS];
    longint unsigned writes[PORTS];

    function new();
      hash = 0;
      for (int i = 0; i < WORDS; i++) base_any[i] = 1;
    endfunction

    // address mapping
    static function int unsigned row_hash(int unsigned h, int unsigned row);
      logic [7:0] r;
      r = row[7:0];
      case (h)
        0: return 0;
        1, 2, 3, 4, 5, 6: return 32'((r >> (h - 1)) & 8'hF);
        default: return 32'(r[3:0] ^ r[7:4]);
      endcase
    endfunction

    static function int unsigned bank_of(int unsigned address, int unsigned h);
      return (address & 15) ^ row_hash(h, (address >> 4) & 255);
    endfunction

    static function int unsigned location_of(int unsigned address, int unsigned h);
      return bank_of(address, h) * ROWS + ((address >> 4) & 255);
    endfunction

    static function int unsigned address_at(int unsigned location, int unsigned h);
      int unsigned row;
      int unsigned bank;
      row = location % ROWS;
      bank = location / ROWS;
      return row * 16 + (bank ^ row_hash(h, row));
    endfunction

    // request network node output (tile) that a flit from port reaches after stage s (1 to 3)
    static function int unsigned node_output(int s, int unsigned port, int unsigned bank);
      case (s)
        1: return (port & 6) | (bank & 1);
        2: return (port & 4) | (bank & 3);
        default: return bank & 7;
      endcase
    endfunction

    // return network node output that a read from bank to port reaches after return stage s
    static function int unsigned return_output(int s, int unsigned port, int unsigned bank);
      case (s)
        1: return (port & 4) | (bank & 3);
        2: return (port & 6) | (bank & 1);
        default: return port & 7;
      endcase
    endfunction

    // accepted requests
    function void write(int unsigned port, int unsigned address, logic [127:0] data, longint now);
      write_t w;
      int unsigned location;
      location = location_of(address, hash);
      w.port = port;
      w.accepted = now;
      w.known_by = NEVER;
      w.data = data;
      history[location].push_back(w);
      writes[port]++;
      if (history[location].size() > 128) prune(location, now);
    endfunction

    function void read(int unsigned port, int unsigned address, longint now);
      read_t r;
      r.address = address;
      r.hash = hash;
      r.location = location_of(address, hash);
      r.accepted = now;
      pending[port].push_back(r);
      reads[port]++;
    endfunction

    function int outstanding(int unsigned port);
      return pending[port].size();
    endfunction

    function int outstanding_all();
      int n;
      n = 0;
      for (int p = 0; p < PORTS; p++) n += pending[p].size();
      return n;
    endfunction

    function longint oldest_pending(longint now);
      longint t;
      t = now;
      for (int p = 0; p < PORTS; p++)
        if (pending[p].size() > 0 && pending[p][0].accepted < t) t = pending[p][0].accepted;
      return t;
    endfunction

    // a write is a candidate for a read unless it is known to have been overwritten before the
    // read was performed; what is known is each port's own order, and that a write of port A
    // was performed once a later read of the same word by A has returned (known_by)
    function bit allowed(int unsigned location, int unsigned port, longint accepted, longint now,
                         logic [127:0] data, output int candidates);
      int known[PORTS];
      int own;
      longint newest;
      bit any_known;
      bit hit;

      for (int a = 0; a < PORTS; a++) known[a] = -1;
      own = -1;
      foreach (history[location][i]) begin
        if (history[location][i].known_by < accepted) known[history[location][i].port] = i;
        if (history[location][i].port == port && history[location][i].accepted < accepted) own = i;
      end

      newest = -1;
      any_known = 0;
      for (int a = 0; a < PORTS; a++)
        if (known[a] >= 0) begin
          any_known = 1;
          if (history[location][known[a]].accepted > newest) newest = history[location][known[a]].accepted;
        end
      if (own >= 0) begin
        any_known = 1;
        if (history[location][own].accepted > newest) newest = history[location][own].accepted;
      end

      hit = 0;
      candidates = 0;
      foreach (history[location][i]) begin
        write_t w;
        w = history[location][i];
        if (w.accepted >= now) continue;
        if (w.port == port) begin
          if (i != own) continue;
        end else if (known[w.port] >= 0 && i < known[w.port]) continue;
        if (w.known_by < newest) continue;
        candidates++;
        if (w.data === data) hit = 1;
      end

      if (!any_known) begin
        if (base_any[location]) begin
          candidates++;
          hit = 1;
        end else begin
          foreach (base[location][j]) begin
            candidates++;
            if (base[location][j] === data) hit = 1;
          end
        end
      end
      return hit;
    endfunction

    // response at the port; returns 0 on a mismatch
    function bit respond(int unsigned port, logic [127:0] data, longint now, output longint latency,
                         output string why);
      read_t r;
      int candidates;
      bit ok;
      why = "";
      latency = 0;
      if (pending[port].size() == 0) begin
        why = "response with no read outstanding";
        return 0;
      end
      r = pending[port].pop_front();
      latency = now - r.accepted;
      ok = allowed(r.location, port, r.accepted, now, data, candidates);
      if (!ok)
        why = $sformatf("read of address 0x%03h (hash %0d, bank %0d, row %0d) accepted at cycle %0d returned %032h, which is none of %0d allowed values%s",
                        r.address, r.hash, r.location / ROWS, r.location % ROWS, r.accepted, data, candidates,
                        expected_text(r.location, port, r.accepted));
      foreach (history[r.location][i])
        if (history[r.location][i].port == port && history[r.location][i].accepted < r.accepted &&
            history[r.location][i].known_by == NEVER)
          history[r.location][i].known_by = now;
      return ok;
    endfunction

    function string expected_text(int unsigned location, int unsigned port, longint accepted);
      string s;
      int own;
      own = -1;
      foreach (history[location][i])
        if (history[location][i].port == port && history[location][i].accepted < accepted) own = i;
      if (own >= 0)
        s = $sformatf(" (own last write %032h at cycle %0d)", history[location][own].data,
                      history[location][own].accepted);
      else if (history[location].size() == 0 && !base_any[location] && base[location].size() == 1)
        s = $sformatf(" (expected %032h)", base[location][0]);
      else
        s = "";
      return s;
    endfunction

    // drop writes that no later read can see, those behind a newer write of the same port that
    // was known performed before the oldest read in flight was accepted
    function void prune(int unsigned location, longint now);
      longint oldest;
      int keep_from[PORTS];
      write_t kept[$];
      oldest = oldest_pending(now);
      for (int a = 0; a < PORTS; a++) keep_from[a] = 0;
      foreach (history[location][i])
        if (history[location][i].known_by < oldest) keep_from[history[location][i].port] = i;
      foreach (history[location][i])
        if (i >= keep_from[history[location][i].port]) kept.push_back(history[location][i]);
      history[location] = kept;
    endfunction

    // rst_n: requests in flight are dropped or performed whole, so each word keeps every value
    // that a read right now could still return
    function void core_reset();
      for (int location = 0; location < WORDS; location++) begin
        int known[PORTS];
        longint newest;
        bit any_known;
        logic [127:0] values[$];
        if (history[location].size() == 0) continue;
        for (int a = 0; a < PORTS; a++) known[a] = -1;
        foreach (history[location][i])
          if (history[location][i].known_by != NEVER) known[history[location][i].port] = i;
        newest = -1;
        any_known = 0;
        for (int a = 0; a < PORTS; a++)
          if (known[a] >= 0) begin
            any_known = 1;
            if (history[location][known[a]].accepted > newest) newest = history[location][known[a]].accepted;
          end
        foreach (history[location][i]) begin
          int a;
          a = history[location][i].port;
          if (known[a] >= 0 && i < known[a]) continue;
          if (history[location][i].known_by < newest) continue;
          values.push_back(history[location][i].data);
        end
        if (any_known) begin
          base_any[location] = 0;
          base[location] = values;
        end else if (!base_any[location]) begin
          foreach (values[j]) base_push(location, values[j]);
        end
        history[location].delete();
      end
      for (int p = 0; p < PORTS; p++) begin
        pending[p].delete();
        reads[p] = 0;
        writes[p] = 0;
      end
    endfunction

    // BIST leaves every word at zero
    function void bist_clear();
      for (int location = 0; location < WORDS; location++) begin
        history[location].delete();
        base[location].delete();
        base_push(location, '0);
        base_any[location] = 0;
      end
    endfunction

    function void base_push(int unsigned location, logic [127:0] value);
      base[location].push_back(value);
    endfunction

    // a word whose writes went to one of several places
    function void set_possible(int unsigned location, logic [127:0] values[$]);
      history[location].delete();
      base[location] = values;
      base_any[location] = 0;
    endfunction

    function longint unsigned count(int k);
      if (k < 8) return reads[k];
      if (k < 16) return writes[k - 8];
      return 0;
    endfunction

  endclass

  // cycle model of the two butterflies, for exact response cycles

  localparam int REQUEST = 0;
  localparam int RETURN = 1;
  localparam int CROSS_OLDER = 0;
  localparam int STRAIGHT_OLDER = 1;

  typedef struct {
    bit valid;
    int id;
    int unsigned port;
    int unsigned bank;
    int unsigned row;
    bit write;
    longint age;
    longint parked_at;
  } flit_t;

  typedef struct {
    int id;
    longint accepted;
    longint written;
  } rob_entry_t;

  // one accepted request, with its acceptance edge
  typedef struct {
    int unsigned port;
    longint at;
    bit write;
    int unsigned bank;
    int unsigned row;
  } timed_t;

  class spx_net_model;

    flit_t front[PORTS][4];
    int front_count[PORTS];
    flit_t out[2][3][8];
    flit_t parked[96][6];
    int parked_count[96];
    bit stop[2][3][8][2];
    flit_t bank_reg[8];
    flit_t sram[8];
    flit_t read_reg[8];
    rob_entry_t rob[PORTS][32];
    int rob_count[PORTS];

    // link registers in front of request stage 3 and return stage 1, by network, tile and input,
    // and the cross stop one register late, as the sender sees it
    flit_t link[2][8][2];
    bit stop_late[2][8];

    // what the last step produced
    bit [7:0] responded;
    bit [7:0] wrote;
    int response_id[PORTS];
    longint response_latency[PORTS];

    // grants between candidates of different ages, by network, stage, tile and order
    longint decisions[2][3][8][2];
    // a read that arrives older than the first flit parked at a node while a write of the
    // same port to the same word is parked behind that flit
    longint overtake_cases;
    longint queued_max[2][3];
    int parked_most[96];
    string error;
    int next_id;
    longint park_sequence;

    // an age comparison that ignores one order at one node output
    bit fault_on;
    int fault_net;
    int fault_stage;
    int fault_tile;
    int fault_kind;

    function new();
      clear();
      fault_on = 0;
    endfunction

    function void clear();
      flit_t none;
      none = '{default: 0};
      for (int p = 0; p < PORTS; p++) begin
        front_count[p] = 0;
        rob_count[p] = 0;
      end
      for (int n = 0; n < 2; n++)
        for (int s = 0; s < 3; s++) begin
          queued_max[n][s] = 0;
          for (int t = 0; t < 8; t++) begin
            out[n][s][t] = none;
            link[n][t][0] = none;
            link[n][t][1] = none;
            stop_late[n][t] = 0;
            for (int i = 0; i < 2; i++) begin
              parked_count[slot(n, s, t, i)] = 0;
              parked_most[slot(n, s, t, i)] = 0;
              stop[n][s][t][i] = 0;
              decisions[n][s][t][i] = 0;
            end
          end
        end
      for (int t = 0; t < 8; t++) begin
        bank_reg[t] = none;
        sram[t] = none;
        read_reg[t] = none;
      end
      responded = '0;
      wrote = '0;
      overtake_cases = 0;
      error = "";
      next_id = 0;
      park_sequence = 0;
    endfunction

    // queues as fixed arrays with counts, which Verilator handles reliably inside classes
    function void park(int k, flit_t f);
      f.parked_at = park_sequence++;
      if (parked_count[k] + 1 > parked_most[k]) parked_most[k] = parked_count[k] + 1;
      if (parked_count[k] < 6) parked[k][parked_count[k]] = f;
      parked_count[k]++;
    endfunction

    function void unpark(int k);
      for (int j = 1; j < 6; j++) parked[k][j - 1] = parked[k][j];
      parked_count[k]--;
    endfunction

    function void front_push(flit_t f);
      if (front_count[f.port] < 4) front[f.port][front_count[f.port]] = f;
      front_count[f.port]++;
    endfunction

    function void front_pop(int p);
      for (int j = 1; j < 4; j++) front[p][j - 1] = front[p][j];
      front_count[p]--;
    endfunction

    function void rob_push(int p, rob_entry_t e);
      if (rob_count[p] < 32) rob[p][rob_count[p]] = e;
      rob_count[p]++;
    endfunction

    function void rob_pop(int p);
      for (int j = 1; j < 32; j++) rob[p][j - 1] = rob[p][j];
      rob_count[p]--;
    endfunction

    // replay queues are kept in one flat array
    static function int slot(int net, int s, int t, int i);
      return ((net * 3 + s) * 8 + t) * 2 + i;
    endfunction

    static function int unsigned partner(int net, int s);
      if (net == REQUEST) return 1 << s;
      return 4 >> s;
    endfunction

    // node output tile that a flit reaches at stage s (0 to 2) of a network
    static function int unsigned route(int net, int s, flit_t f);
      if (net == REQUEST)
        case (s)
          0: return (f.port & 6) | (f.bank & 1);
          1: return (f.port & 4) | (f.bank & 3);
          default: return f.bank & 7;
        endcase
      case (s)
        0: return (f.port & 4) | (f.bank & 3);
        1: return (f.port & 6) | (f.bank & 1);
        default: return f.port & 7;
      endcase
    endfunction

    // the one stage of each network whose inputs pass a link register
    static function int link_stage(int net);
      return net == REQUEST ? 2 : 0;
    endfunction

    static function bit has_link(int net, int s);
      return s == link_stage(net);
    endfunction

    // replay queue depths and stop thresholds, input 0 straight and 1 cross
    static function int depth(int net, int s, int i);
      if (!has_link(net, s)) return 2;
      if (net == REQUEST) return i == 0 ? 2 : 3;
      return i == 0 ? 5 : 6;
    endfunction

    static function int threshold(int net, int s, int i);
      int inflight;
      int late;
      int linked;
      inflight = net == RETURN && s == 0 ? 3 : 0;
      linked = has_link(net, s);
      late = linked && i == 1;
      return depth(net, s, i) - inflight - late - linked;
    endfunction

    function bit stop_seen(int net, int s, int t, int i);
      if (has_link(net, s) && i == 1) return stop_late[net][t];
      return stop[net][s][t][i];
    endfunction

    function bit ready_allowed(int p);
      return front_count[p] < 2 && rob_count[p] < ROB_DEPTH;
    endfunction

    // room whatever the next request turns out to be, so a write taken at this edge counts as a read
    function bit ready_owed(int p);
      return front_count[p] < 2 && rob_count[p] + int'(wrote[p]) < ROB_DEPTH;
    endfunction

    function bit idle();
      for (int p = 0; p < PORTS; p++) if (front_count[p] > 0 || rob_count[p] > 0) return 0;
      for (int n = 0; n < 2; n++)
        for (int s = 0; s < 3; s++)
          for (int t = 0; t < 8; t++)
            if (out[n][s][t].valid || parked_count[slot(n, s, t, 0)] > 0 || parked_count[slot(n, s, t, 1)] > 0) return 0;
      for (int t = 0; t < 8; t++) if (bank_reg[t].valid || sram[t].valid || read_reg[t].valid) return 0;
      for (int n = 0; n < 2; n++)
        for (int t = 0; t < 8; t++) if (link[n][t][0].valid || link[n][t][1].valid) return 0;
      return 1;
    endfunction

    // whether the output register of a node moves on at the coming edge
    function bit moves(int net, int s, int t);
      flit_t f;
      int unsigned d;
      f = out[net][s][t];
      if (!f.valid) return 1;
      if (s < 2) begin
        d = route(net, s + 1, f);
        return !stop_seen(net, s + 1, d, d == t ? 0 : 1);
      end
      if (net == RETURN || f.write) return 1;
      d = route(RETURN, 0, f);
      return !stop_seen(RETURN, 0, d, d == t ? 0 : 1);
    endfunction

    // one clock edge: requests accepted at this edge come in, responses of this edge go out
    function void step(longint clock_edge, timed_t accepted[$]);
      bit move[2][3][8];
      flit_t arrival[2][3][8][2];
      flit_t sent[2][3][8][2];
      bit front_sent[PORTS];
      int front_held[PORTS];
      int rob_held[PORTS];
      flit_t none;
      none = '{default: 0};

      // req_ready for this edge was set at the edge before, from what the port held after it
      for (int p = 0; p < PORTS; p++) begin
        front_held[p] = front_count[p];
        rob_held[p] = rob_count[p];
      end

      for (int n = 0; n < 2; n++)
        for (int s = 0; s < 3; s++)
          for (int t = 0; t < 8; t++) begin
            move[n][s][t] = moves(n, s, t);
            sent[n][s][t][0] = none;
            sent[n][s][t][1] = none;
          end

      // what every register sends, by the node output it is meant for
      for (int u = 0; u < 8; u++) begin
        int unsigned d;
        front_sent[u] = 0;
        if (front_count[u] > 0) begin
          d = route(REQUEST, 0, front[u][0]);
          if (!stop_seen(REQUEST, 0, d, d == u ? 0 : 1)) begin
            sent[REQUEST][0][d][d == u ? 0 : 1] = front[u][0];
            front_sent[u] = 1;
          end
        end
        if (read_reg[u].valid) begin
          d = route(RETURN, 0, read_reg[u]);
          sent[RETURN][0][d][d == u ? 0 : 1] = read_reg[u];
        end
        for (int n = 0; n < 2; n++)
          for (int s = 1; s < 3; s++)
            if (out[n][s - 1][u].valid && move[n][s - 1][u]) begin
              d = route(n, s, out[n][s - 1][u]);
              sent[n][s][d][d == u ? 0 : 1] = out[n][s - 1][u];
            end
      end

      // a link register passes on what it took at the edge before
      for (int n = 0; n < 2; n++)
        for (int s = 0; s < 3; s++)
          for (int t = 0; t < 8; t++)
            for (int i = 0; i < 2; i++)
              if (has_link(n, s)) begin
                arrival[n][s][t][i] = link[n][t][i];
                link[n][t][i] = sent[n][s][t][i];
              end else arrival[n][s][t][i] = sent[n][s][t][i];
      for (int n = 0; n < 2; n++)
        for (int t = 0; t < 8; t++) stop_late[n][t] = stop[n][link_stage(n)][t][1];

      // responses leave in order, one a cycle, the edge after their entry was written
      responded = '0;
      for (int p = 0; p < PORTS; p++)
        if (rob_count[p] > 0 && rob[p][0].written >= 0 && rob[p][0].written < clock_edge) begin
          responded[p] = 1;
          response_id[p] = rob[p][0].id;
          response_latency[p] = clock_edge - rob[p][0].accepted;
          rob_pop(p);
        end
      for (int t = 0; t < 8; t++)
        if (out[RETURN][2][t].valid)
          for (int k = 0; k < rob_count[t] && k < 32; k++)
            if (rob[t][k].id == out[RETURN][2][t].id) rob[t][k].written = clock_edge;

      // bank registers, SRAM and read data
      for (int t = 0; t < 8; t++) begin
        read_reg[t] = sram[t];
        sram[t] = bank_reg[t].valid && !bank_reg[t].write ? bank_reg[t] : none;
        bank_reg[t] = move[REQUEST][2][t] ? out[REQUEST][2][t] : none;
      end

      // node outputs
      for (int n = 0; n < 2; n++)
        for (int s = 0; s < 3; s++)
          for (int t = 0; t < 8; t++) begin
            flit_t candidate[2];
            bit from_queue[2];
            int pick;
            int here;
            here = slot(n, s, t, 0);
            if (!arrival[n][s][t][0].valid && !arrival[n][s][t][1].valid && !out[n][s][t].valid &&
                parked_count[here] == 0 && parked_count[here + 1] == 0) continue;
            for (int i = 0; i < 2; i++) begin
              from_queue[i] = parked_count[here + i] > 0;
              candidate[i] = from_queue[i] ? parked[here + i][0] : arrival[n][s][t][i];
            end

            // a read that one first-in first-out queue shared by both inputs would grant ahead of
            // its own port's parked write, because the shared head is younger than the read
            if (n == REQUEST && s > 0)
              for (int i = 0; i < 2; i++) begin
                flit_t head;
                bit behind;
                head = none;
                behind = 0;
                for (int j = 0; j < 2; j++)
                  if (parked_count[here + j] > 0 && (!head.valid || parked[here + j][0].parked_at < head.parked_at))
                    head = parked[here + j][0];
                if (head.valid && arrival[n][s][t][i].valid && !arrival[n][s][t][i].write &&
                    arrival[n][s][t][i].age < head.age &&
                    (!arrival[n][s][t][1 - i].valid || arrival[n][s][t][i].age < arrival[n][s][t][1 - i].age))
                  for (int j = 0; j < 2; j++)
                    for (int k = 0; k < parked_count[here + j] && k < 6; k++)
                      if (parked[here + j][k].write && parked[here + j][k].id != head.id &&
                          parked[here + j][k].port == arrival[n][s][t][i].port &&
                          parked[here + j][k].bank == arrival[n][s][t][i].bank &&
                          parked[here + j][k].row == arrival[n][s][t][i].row) behind = 1;
                if (behind) overtake_cases++;
              end

            pick = -1;
            if (move[n][s][t]) begin
              if (candidate[0].valid && candidate[1].valid) begin
                int kind;
                pick = candidate[1].age < candidate[0].age ? 1 : 0;
                if (candidate[0].age != candidate[1].age) begin
                  kind = pick == 1 ? CROSS_OLDER : STRAIGHT_OLDER;
                  decisions[n][s][t][kind]++;
                  if (fault_on && fault_net == n && fault_stage == s && fault_tile == t && fault_kind == kind)
                    pick = 1 - pick;
                end
              end else if (candidate[0].valid) pick = 0;
              else if (candidate[1].valid) pick = 1;
              out[n][s][t] = pick >= 0 ? candidate[pick] : none;
            end

            for (int i = 0; i < 2; i++) begin
              if (pick == i && from_queue[i]) unpark(here + i);
              if (arrival[n][s][t][i].valid && !(pick == i && !from_queue[i]))
                park(here + i, arrival[n][s][t][i]);
              if (parked_count[here + i] > depth(n, s, i) && error == "")
                error = $sformatf("replay queue overflow at %s stage %0d tile %0d input %0d",
                                  n == REQUEST ? "request" : "return", s + 1, t, i);
              if (parked_count[here + i] > queued_max[n][s]) queued_max[n][s] = parked_count[here + i];
              stop[n][s][t][i] = parked_count[here + i] >= threshold(n, s, i);
            end
          end

      // front ends
      for (int p = 0; p < PORTS; p++) if (front_sent[p]) front_pop(p);
      wrote = '0;
      foreach (accepted[k]) begin
        flit_t f;
        rob_entry_t e;
        f.valid = 1;
        f.id = next_id++;
        f.port = accepted[k].port;
        f.bank = accepted[k].bank;
        f.row = accepted[k].row;
        f.write = accepted[k].write;
        f.age = clock_edge;
        front_push(f);
        if (f.write) wrote[f.port] = 1;
        if (front_held[f.port] >= 2 && error == "")
          error = $sformatf("port %0d accepted with both front-end entries full", f.port);
        if (rob_held[f.port] >= ROB_DEPTH && error == "")
          error = $sformatf("port %0d accepted with all %0d reorder buffer entries held", f.port, ROB_DEPTH);
        if (!f.write) begin
          e.id = f.id;
          e.accepted = clock_edge;
          e.written = -1;
          rob_push(f.port, e);
        end
      end
    endfunction

    // play a list of timed requests from an empty network; gives the response edge of each
    // read, and whether a front end ever held its head
    function void play(timed_t requests[$], output longint responses[$], output bit held);
      longint first;
      longint clock_edge;
      int k;
      int quiet;
      clear();
      responses.delete();
      held = 0;
      if (requests.size() == 0) return;
      first = requests[0].at;
      foreach (requests[i]) if (requests[i].at < first) first = requests[i].at;
      clock_edge = first;
      quiet = 0;
      while (quiet < 4 && clock_edge < first + 400) begin
        timed_t now[$];
        foreach (requests[i]) if (requests[i].at == clock_edge) now.push_back(requests[i]);
        step(clock_edge, now);
        for (int p = 0; p < PORTS; p++) begin
          if (responded[p]) responses.push_back(clock_edge * 16 + p);
          if (front_count[p] > 1 || front_count[p] == 1 && front[p][0].age < clock_edge) held = 1;
        end
        quiet = idle() && clock_edge > first + 8 ? quiet + 1 : 0;
        clock_edge++;
      end
    endfunction

  endclass

endpackage
