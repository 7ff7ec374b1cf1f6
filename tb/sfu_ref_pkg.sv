// Reference model of the surfel fusion engine: arithmetic and map
package sfu_ref_pkg;
  import sfu_pkg::*;

  typedef cand_t [CANDS-1:0] cands_t;

  // reciprocal square root table
  function automatic longint rsqrt_entry(input int j);
    real x;
    x = 65536.0 / $sqrt((real'(j) + 0.5) / 64.0) + 0.5;
    return longint'($floor(x));
  endfunction

  function automatic longint sext24(input logic [23:0] v);
    return {{40{v[23]}}, v};
  endfunction

  function automatic longint sext16(input logic [15:0] v);
    return {{48{v[15]}}, v};
  endfunction

  function automatic longint sext10(input logic [9:0] v);
    return {{54{v[9]}}, v};
  endfunction

  function automatic longint abs_diff(input logic [15:0] a, input logic [15:0] b);
    longint x;
    x = longint'(a) - longint'(b);
    return (x < 0) ? -x : x;
  endfunction

  // depth gate
  function automatic cands_t depth_gate(input logic [WIN_W-1:0] window, input logic [15:0] depth,
                                        input logic [15:0] gate);
    subpixel_t sub [SUBPIXELS];
    bit eligible [SUBPIXELS];
    longint key [SUBPIXELS];
    bit taken [SUBPIXELS];
    cands_t cands;
    int best;

    for (int k = 0; k < SUBPIXELS; k++) begin
      sub[k] = window[32*k +: 32];
      key[k] = abs_diff(sub[k].depth, depth);
      eligible[k] = sub[k].valid && (key[k] <= longint'(gate));
      taken[k] = 0;
    end

    // repeated indices
    for (int k = SUBPIXELS - 1; k > 0; k--) begin
      for (int j = 0; j < k; j++) begin
        if (eligible[k] && eligible[j] && sub[j].index == sub[k].index)
          eligible[k] = 0;
      end
    end

    // four nearest, ties to the lower subpixel
    for (int c = 0; c < CANDS; c++) begin
      best = -1;
      for (int k = 0; k < SUBPIXELS; k++) begin
        if (eligible[k] && !taken[k] && (best < 0 || key[k] < key[best]))
          best = k;
      end
      if (best < 0) begin
        cands[c] = '0;
      end else begin
        taken[best] = 1;
        cands[c].valid = 1'b1;
        cands[c].index = sub[best].index;
      end
    end
    return cands;
  endfunction

  // match test
  function automatic bit normal_passes(input record_t rec, input meas_t meas, input logic [15:0] normal_gate);
    longint dot;
    dot = sext10(rec.nx) * sext16(meas.nx) + sext10(rec.ny) * sext16(meas.ny) + sext10(rec.nz) * sext16(meas.nz);
    return rec.valid && (dot >= sext16(normal_gate) * 256);
  endfunction

  function automatic longint weight_conf(input meas_t meas);
    longint w;
    w = longint'(meas.weight >> 4);
    return (w < 1) ? 1 : w;
  endfunction

  function automatic longint blend(input longint old_value, input longint new_value, input longint w, input longint q);
    return old_value + (((w * (new_value - old_value)) * q + (64'sd1 <<< 17)) >>> 18);
  endfunction

  function automatic longint clamp_normal(input longint v);
    if (v < -512)
      return -512;
    if (v > 511)
      return 511;
    return v;
  endfunction

  function automatic int msb_position(input longint v);
    int position;
    position = -1;
    for (int b = 0; b < 63; b++)
      if (v[b])
        position = b;
    return position;
  endfunction

  // fusion of a measurement into a live record
  function automatic record_t fuse(input record_t rec, input meas_t meas, input logic [7:0] stamp);
    record_t out;
    longint c, w, q, f, j, r, e;
    longint m [3];
    longint n [3];
    longint v [3];
    longint big_q;
    int top;

    c = longint'(rec.conf);
    w = weight_conf(meas);
    q = (64'sd1 <<< 18) / (c + w);
    out = rec;

    out.px = 24'(blend(sext24(rec.px), sext24(meas.px), w, q));
    out.py = 24'(blend(sext24(rec.py), sext24(meas.py), w, q));
    out.pz = 24'(blend(sext24(rec.pz), sext24(meas.pz), w, q));
    out.radius = 8'(blend(longint'(rec.radius), longint'(meas.radius >> 4), w, q));

    // normal, blended and renormalized
    m[0] = sext16(meas.nx) >>> 6;
    m[1] = sext16(meas.ny) >>> 6;
    m[2] = sext16(meas.nz) >>> 6;
    n[0] = sext10(rec.nx);
    n[1] = sext10(rec.ny);
    n[2] = sext10(rec.nz);
    big_q = 0;
    for (int i = 0; i < 3; i++) begin
      v[i] = c * n[i] + w * m[i];
      big_q += v[i] * v[i];
    end
    if (big_q != 0) begin
      top = msb_position(big_q);
      e = longint'(top / 2);
      if (2 * e >= 14)
        f = big_q >> (2 * e - 14);
      else
        f = big_q << (14 - 2 * e);
      j = f >> 8;
      r = rsqrt_entry(int'(j));
      out.nx = 10'(clamp_normal((v[0] * r + (64'sd1 <<< (e + 7))) >>> (e + 8)));
      out.ny = 10'(clamp_normal((v[1] * r + (64'sd1 <<< (e + 7))) >>> (e + 8)));
      out.nz = 10'(clamp_normal((v[2] * r + (64'sd1 <<< (e + 7))) >>> (e + 8)));
    end

    out.conf = 9'((c + w > 511) ? 511 : c + w);
    out.stamp = stamp;
    out.valid = 1'b1;
    return out;
  endfunction

  // record appended for an unmatched pixel
  function automatic record_t new_record(input meas_t meas, input logic [7:0] stamp);
    record_t rec;
    rec = '0;
    rec.valid = 1'b1;
    rec.px = meas.px;
    rec.py = meas.py;
    rec.pz = meas.pz;
    rec.nx = 10'(sext16(meas.nx) >>> 6);
    rec.ny = 10'(sext16(meas.ny) >>> 6);
    rec.nz = 10'(sext16(meas.nz) >>> 6);
    rec.radius = 8'(meas.radius >> 4);
    rec.conf = 9'(weight_conf(meas));
    rec.stamp = stamp;
    return rec;
  endfunction

  // outcome of one pixel against a set of records
  typedef struct {
    bit matched;
    int picked;
    record_t fused;
  } outcome_t;

  function automatic outcome_t match_pick(input cands_t cands, input record_t recs [CANDS], input meas_t meas,
                                          input cfg_t cfg);
    outcome_t o;
    o.matched = 0;
    o.picked = -1;
    o.fused = '0;
    for (int k = 0; k < CANDS; k++) begin
      if (cands[k].valid && normal_passes(recs[k], meas, cfg.normal_gate)) begin
        if (!o.matched || recs[k].conf > recs[o.picked].conf) begin
          o.matched = 1;
          o.picked = k;
        end
      end
    end
    if (o.matched)
      o.fused = fuse(recs[o.picked], meas, cfg.frame_stamp);
    return o;
  endfunction

  function automatic cfg_t cfg_from_beat(input logic [MEAS_W-1:0] beat);
    cfg_beat_t b;
    cfg_t c;
    b = cfg_beat_t'(beat);
    c.depth_gate = b.depth_gate;
    c.normal_gate = b.normal_gate;
    c.cull_conf = b.cull_conf;
    c.cull_window = b.cull_window;
    c.frame_stamp = b.frame_stamp;
    return c;
  endfunction

  function automatic logic [MEAS_W-1:0] beat_from_cfg(input cfg_t c);
    cfg_beat_t b;
    b = '0;
    b.depth_gate = c.depth_gate;
    b.normal_gate = c.normal_gate;
    b.cull_conf = c.cull_conf;
    b.cull_window = c.cull_window;
    b.frame_stamp = c.frame_stamp;
    return MEAS_W'(b);
  endfunction

  function automatic string record_text(input record_t r);
    return $sformatf("v=%0d p=(%0d,%0d,%0d) n=(%0d,%0d,%0d) r=%0d c=%0d s=%0d", r.valid,
                     sext24(r.px), sext24(r.py), sext24(r.pz), sext10(r.nx), sext10(r.ny), sext10(r.nz),
                     r.radius, r.conf, r.stamp);
  endfunction

  // Map model. Pixels are applied in stream order when they are generated, which is the order in which
  // the engine applies them. Appended records take the index the engine reports. A hot index is one that
  // an evict or a cull may meet in flight: pixels naming it are kept as a chain of versions until the
  // evict response or the events show where the cut fell.
  typedef enum int {
    FREE,
    LIVE,
    CULLED
  } slot_state_e;

  typedef struct {
    bit hot;
    int group;
    int member;
    bit expect_append;
    record_t add;
    logic [7:0] stamp;
    bit misaligned;
    bit got_append;
    bit got_full;
    bit got_misaligned;
    int append_index;
  } pixel_t_ref;

  class hot_group;
    int index;
    record_t versions [$];
    int seqs [$];
    bit closed;
    bit evicted;
    int cut;
    bit swept;
    logic [7:0] cull_stamp;
    logic [7:0] evict_stamps [$];
  endclass

  class map_model;
    record_t rec [4096];
    slot_state_e state [4096];
    bit named [4096];
    bit touched [4096];
    bit hot [4096];
    int group_of [4096];
    logic [7:0] cull_alt [4096];
    bit has_cull_alt [4096];
    int last_cut [4096];

    pixel_t_ref px [$];
    hot_group groups [int];
    int next_group;

    cfg_t cfg;
    cfg_t cfg_history [$];
    logic [7:0] applied_stamp;

    string errors [$];
    int appends;
    int fulls;
    int culls;
    int misaligned_events;
    int last_append_seq;
    bit check_append_order;
    bit check_full_strict;
    int loads_outstanding;

    function new();
      clear();
    endfunction

    function void error(input string text);
      errors.push_back(text);
    endfunction

    // engine reset or BIST exit: every record free, configuration at reset values
    function void clear();
      for (int i = 0; i < 4096; i++) begin
        rec[i] = '0;
        state[i] = FREE;
        named[i] = 0;
        touched[i] = 0;
        hot[i] = 0;
        group_of[i] = -1;
        cull_alt[i] = '0;
        has_cull_alt[i] = 0;
        last_cut[i] = -1;
      end
      px.delete();
      groups.delete();
      next_group = 0;
      cfg = CFG_RESET;
      cfg_history.delete();
      cfg_history.push_back(cfg);
      applied_stamp = cfg.frame_stamp;
      appends = 0;
      fulls = 0;
      culls = 0;
      misaligned_events = 0;
      last_append_seq = -1;
      loads_outstanding = 0;
    endfunction

    function int free_count();
      int n;
      n = 0;
      for (int i = 0; i < 4096; i++)
        if (state[i] == FREE)
          n++;
      return n;
    endfunction

    function int next_seq();
      return px.size();
    endfunction

    // configuration beat in stream order
    function void apply_cfg(input cfg_t c);
      cfg = c;
      cfg_history.push_back(c);
      if (cfg_history.size() > 8)
        void'(cfg_history.pop_front());
    endfunction

    // every earlier configuration is known to be in effect
    function void settle_cfg();
      applied_stamp = cfg.frame_stamp;
      while (cfg_history.size() > 1)
        void'(cfg_history.pop_front());
    endfunction

    function bit stamp_possible(input logic [7:0] s);
      foreach (cfg_history[i])
        if (cfg_history[i].frame_stamp == s)
          return 1;
      return 0;
    endfunction

    // a live record the sweeper may cull under some configuration in effect
    function bit cullable(input record_t r);
      foreach (cfg_history[i]) begin
        if (r.valid && r.conf < cfg_history[i].cull_conf && 8'(cfg_history[i].frame_stamp - r.stamp) > cfg_history[i].cull_window)
          return 1;
      end
      return 0;
    endfunction

    // a culled index may have been freed by the sweeper
    function bit freeable(input int index, input logic [7:0] now);
      if (state[index] != CULLED)
        return 0;
      if (8'(now - rec[index].stamp) >= 2)
        return 1;
      if (has_cull_alt[index] && 8'(now - cull_alt[index]) >= 2)
        return 1;
      return 0;
    endfunction

    function void open_group(input int index);
      hot_group g;
      g = new();
      g.index = index;
      g.versions.push_back(rec[index]);
      g.closed = 0;
      g.evicted = 0;
      g.cut = -1;
      g.swept = 0;
      groups[next_group] = g;
      hot[index] = 1;
      group_of[index] = next_group;
      next_group++;
    endfunction

    // apply one pixel; returns the candidates for the caller
    function void pixel(input meas_t meas, input logic [WIN_W-1:0] window, input bit misaligned, output cands_t cands,
                        output bit matched);
      pixel_t_ref p;
      record_t recs [CANDS];
      outcome_t o;
      int hot_count;
      int hot_slot;

      cands = depth_gate(window, meas.depth, cfg.depth_gate);
      p.hot = 0;
      p.group = -1;
      p.member = -1;
      p.stamp = cfg.frame_stamp;
      p.misaligned = misaligned;
      p.got_append = 0;
      p.got_full = 0;
      p.got_misaligned = 0;
      p.append_index = -1;
      p.add = new_record(meas, cfg.frame_stamp);

      // a record the sweeper may cull races with this pixel
      for (int k = 0; k < CANDS; k++) begin
        if (cands[k].valid && state[cands[k].index] == LIVE && !hot[cands[k].index] && cullable(rec[cands[k].index])) begin
          if (k == 0 && !cands[1].valid)
            open_group(cands[k].index);
          else
            error($sformatf("bench: pixel %0d names cullable index %0d beside other candidates", px.size(),
                            cands[k].index));
        end
      end

      hot_count = 0;
      hot_slot = -1;
      for (int k = 0; k < CANDS; k++) begin
        recs[k] = '0;
        if (cands[k].valid) begin
          named[cands[k].index] = 1;
          touched[cands[k].index] = 1;
          if (hot[cands[k].index]) begin
            hot_count++;
            hot_slot = k;
          end
          if (state[cands[k].index] == LIVE)
            recs[k] = rec[cands[k].index];
          else
            recs[k] = '0;
        end
      end

      if (hot_count > 0) begin
        hot_group g;
        record_t last;
        if (hot_count != 1 || cands[0].valid != 1 || cands[1].valid)
          error($sformatf("bench: pixel %0d names a hot index beside other candidates", px.size()));
        g = groups[group_of[cands[hot_slot].index]];
        if (g.closed)
          error($sformatf("bench: pixel %0d names hot index %0d after its group closed", px.size(), g.index));
        last = g.versions[g.versions.size() - 1];
        if (!normal_passes(last, meas, cfg.normal_gate))
          error($sformatf("bench: hot pixel %0d would not match index %0d", px.size(), g.index));
        g.versions.push_back(fuse(last, meas, cfg.frame_stamp));
        g.seqs.push_back(px.size());
        p.hot = 1;
        p.group = group_of[cands[hot_slot].index];
        p.member = g.seqs.size();
        p.expect_append = 0;
        matched = 1;
      end else begin
        o = match_pick(cands, recs, meas, cfg);
        matched = o.matched;
        if (o.matched) begin
          rec[cands[o.picked].index] = o.fused;
          p.expect_append = 0;
        end else begin
          p.expect_append = 1;
        end
      end
      px.push_back(p);
    endfunction

    // append event
    function void on_append(input int seq, input int index, input logic [7:0] stamp);
      if (seq < 0 || seq >= px.size()) begin
        error($sformatf("append event for seq %0d, only %0d pixels sent", seq, px.size()));
        return;
      end
      if (px[seq].got_append || px[seq].got_full) begin
        error($sformatf("second event for pixel %0d (append at %0d)", seq, index));
        return;
      end
      if (!px[seq].hot && !px[seq].expect_append) begin
        error($sformatf("append event for pixel %0d, which the reference matched", seq));
        return;
      end
      if (check_append_order && seq <= last_append_seq)
        error($sformatf("append of pixel %0d after pixel %0d", seq, last_append_seq));
      last_append_seq = seq;
      if (stamp != px[seq].stamp)
        error($sformatf("append of pixel %0d has stamp %0d, expected %0d", seq, stamp, px[seq].stamp));
      if (state[index] == LIVE)
        error($sformatf("append of pixel %0d at index %0d, which holds a live record (handed out twice)", seq, index));
      else if (state[index] == CULLED && !freeable(index, stamp))
        error($sformatf("append of pixel %0d reuses index %0d culled at stamp %0d, now stamp %0d", seq, index,
                        rec[index].stamp, stamp));
      else if (hot[index])
        error($sformatf("append of pixel %0d at hot index %0d", seq, index));
      px[seq].got_append = 1;
      px[seq].append_index = index;
      rec[index] = px[seq].add;
      state[index] = LIVE;
      has_cull_alt[index] = 0;
      touched[index] = 1;
      appends++;
    endfunction

    function void on_map_full(input int seq, input logic [7:0] stamp);
      if (seq < 0 || seq >= px.size()) begin
        error($sformatf("map-full event for seq %0d, only %0d pixels sent", seq, px.size()));
        return;
      end
      if (px[seq].got_append || px[seq].got_full) begin
        error($sformatf("second event for pixel %0d (map full)", seq));
        return;
      end
      if (!px[seq].hot && !px[seq].expect_append) begin
        error($sformatf("map-full event for pixel %0d, which the reference matched", seq));
        return;
      end
      if (stamp != px[seq].stamp)
        error($sformatf("map-full event of pixel %0d has stamp %0d, expected %0d", seq, stamp, px[seq].stamp));
      if (check_full_strict && loads_outstanding == 0 && free_count() != 0)
        error($sformatf("map-full event for pixel %0d while %0d indices are free", seq, free_count()));
      px[seq].got_full = 1;
      fulls++;
    endfunction

    function void on_misaligned(input int seq, input logic [7:0] stamp);
      if (seq < 0 || seq >= px.size()) begin
        error($sformatf("tile-misaligned event for seq %0d, only %0d pixels sent", seq, px.size()));
        return;
      end
      if (!px[seq].misaligned || px[seq].got_misaligned)
        error($sformatf("unexpected tile-misaligned event for pixel %0d", seq));
      if (stamp != px[seq].stamp)
        error($sformatf("tile-misaligned event of pixel %0d has stamp %0d, expected %0d", seq, stamp, px[seq].stamp));
      px[seq].got_misaligned = 1;
      misaligned_events++;
    endfunction

    function void on_cull(input int index, input logic [7:0] stamp);
      record_t r;
      bit ok;
      if (!stamp_possible(stamp))
        error($sformatf("cull of %0d with stamp %0d, not a current frame stamp", index, stamp));
      if (hot[index]) begin
        hot_group g;
        g = groups[group_of[index]];
        if (g.swept || g.evicted)
          error($sformatf("second cull of hot index %0d", index));
        g.swept = 1;
        g.cull_stamp = stamp;
        culls++;
        return;
      end
      if (state[index] != LIVE) begin
        error($sformatf("cull of index %0d, which is not live", index));
        return;
      end
      r = rec[index];
      ok = 0;
      foreach (cfg_history[i]) begin
        if (cfg_history[i].frame_stamp == stamp && r.conf < cfg_history[i].cull_conf &&
            8'(stamp - r.stamp) > cfg_history[i].cull_window)
          ok = 1;
      end
      if (!ok)
        error($sformatf("cull of index %0d at stamp %0d: %s is not due", index, stamp, record_text(r)));
      if (named[index])
        error($sformatf("bench: cull of index %0d that pending pixels name", index));
      rec[index] = culled_record(stamp);
      state[index] = CULLED;
      has_cull_alt[index] = 0;
      culls++;
    endfunction

    // map-manager responses
    function void on_load(input logic [1:0] status, input int index, input record_t data, input record_t sent);
      record_t want;
      want = sent;
      want.valid = 1'b1;
      loads_outstanding--;
      if (status == MM_FULL) begin
        if (free_count() != 0)
          error($sformatf("load answered FULL while %0d indices are free", free_count()));
        return;
      end
      if (status != MM_OK) begin
        error($sformatf("load answered status %0d", status));
        return;
      end
      if (data != want)
        error($sformatf("load response data %s, expected %s", record_text(data), record_text(want)));
      if (state[index] == LIVE || hot[index])
        error($sformatf("load took index %0d, which holds a live record (handed out twice)", index));
      else if (state[index] == CULLED && !freeable(index, cfg.frame_stamp))
        error($sformatf("load reuses index %0d culled at stamp %0d", index, rec[index].stamp));
      rec[index] = want;
      state[index] = LIVE;
      has_cull_alt[index] = 0;
      touched[index] = 1;
    endfunction

    // the stamp an evict writes: the current frame stamp, or a later one still in the stream
    function void set_evict_culled(input int index);
      rec[index] = culled_record(applied_stamp);
      state[index] = CULLED;
      has_cull_alt[index] = (cfg.frame_stamp != applied_stamp);
      cull_alt[index] = cfg.frame_stamp;
    endfunction

    function void on_evict(input int index, input logic [1:0] status, input record_t data);
      touched[index] = 1;
      if (hot[index]) begin
        hot_group g;
        int cut;
        g = groups[group_of[index]];
        cut = -1;
        for (int i = 0; i < g.versions.size(); i++)
          if (g.versions[i] == data)
            cut = i;
        if (status != MM_OK || cut < 0) begin
          error($sformatf("evict of hot index %0d: status %0d, record %s matches no version", index, status,
                          record_text(data)));
          return;
        end
        g.evicted = 1;
        g.closed = 1;
        g.cut = cut;
        g.evict_stamps.push_back(applied_stamp);
        g.evict_stamps.push_back(cfg.frame_stamp);
        return;
      end
      case (state[index])
        LIVE: begin
          if (status != MM_OK || data != rec[index])
            error($sformatf("evict %0d: status %0d %s, expected OK %s", index, status, record_text(data),
                            record_text(rec[index])));
          set_evict_culled(index);
        end
        FREE: begin
          if (status != MM_EMPTY || data != '0)
            error($sformatf("evict %0d: status %0d %s, expected EMPTY with a free record", index, status,
                            record_text(data)));
        end
        default: begin
          bit ok;
          ok = (status == MM_EMPTY) && (data == rec[index] ||
                                         (has_cull_alt[index] && data == culled_record(cull_alt[index])));
          if (status == MM_EMPTY && data == '0 && freeable(index, cfg.frame_stamp))
            ok = 1;
          if (!ok)
            error($sformatf("evict %0d: status %0d %s, expected EMPTY %s", index, status, record_text(data),
                            record_text(rec[index])));
          if (status == MM_EMPTY && data == '0) begin
            state[index] = FREE;
            rec[index] = '0;
          end else if (status == MM_EMPTY && data.stamp != rec[index].stamp) begin
            rec[index] = data;
          end
          has_cull_alt[index] = 0;
        end
      endcase
    endfunction

    // once the engine is drained: every expected event has come and every hot group is settled
    function void settle();
      foreach (groups[id]) begin
        hot_group g;
        int cut;
        int first_append;
        g = groups[id];
        first_append = g.seqs.size();
        for (int i = g.seqs.size() - 1; i >= 0; i--)
          if (px[g.seqs[i]].got_append || px[g.seqs[i]].got_full)
            first_append = i;
        if (g.evicted) begin
          cut = g.cut;
        end else begin
          cut = first_append;
          if (cut < g.seqs.size() && !g.swept)
            error($sformatf("hot index %0d: pixel %0d appended although the index was never culled", g.index,
                            g.seqs[cut]));
          if (g.swept && !cullable_at(g.versions[cut], g.cull_stamp))
            error($sformatf("hot index %0d culled at stamp %0d after version %0d: %s is not due", g.index,
                            g.cull_stamp, cut, record_text(g.versions[cut])));
        end
        for (int i = 0; i < g.seqs.size(); i++) begin
          bit appended;
          appended = px[g.seqs[i]].got_append || px[g.seqs[i]].got_full;
          if (i < cut && appended)
            error($sformatf("hot index %0d: pixel %0d came before the cut and must fuse, but was appended",
                            g.index, g.seqs[i]));
          if (i >= cut && !appended)
            error($sformatf("hot index %0d: pixel %0d came after the cut and must be appended, but no event",
                            g.index, g.seqs[i]));
        end
        if (g.evicted) begin
          rec[g.index] = culled_record(g.evict_stamps[0]);
          state[g.index] = CULLED;
          has_cull_alt[g.index] = (g.evict_stamps[1] != g.evict_stamps[0]);
          cull_alt[g.index] = g.evict_stamps[1];
        end else if (g.swept) begin
          rec[g.index] = culled_record(g.cull_stamp);
          state[g.index] = CULLED;
          has_cull_alt[g.index] = 0;
        end else begin
          rec[g.index] = g.versions[g.versions.size() - 1];
        end
        last_cut[g.index] = cut;
        hot[g.index] = 0;
        group_of[g.index] = -1;
      end
      groups.delete();

      foreach (px[s]) begin
        if (!px[s].hot && px[s].expect_append && !px[s].got_append && !px[s].got_full)
          error($sformatf("pixel %0d was unmatched, but no append or map-full event came", s));
        if (px[s].misaligned && !px[s].got_misaligned)
          error($sformatf("pixel %0d: no tile-misaligned event", s));
        px[s].hot = 0;
        px[s].expect_append = px[s].got_append || px[s].got_full;
      end
      for (int i = 0; i < 4096; i++)
        named[i] = 0;
    endfunction

    function int pending_events();
      int n;
      n = 0;
      foreach (px[s]) begin
        if (!px[s].hot && px[s].expect_append && !px[s].got_append && !px[s].got_full)
          n++;
        if (px[s].misaligned && !px[s].got_misaligned)
          n++;
      end
      return n;
    endfunction

    // pixels that were generated but never taken by the engine
    function void truncate(input int taken);
      while (px.size() > taken)
        void'(px.pop_back());
    endfunction

    function bit cullable_at(input record_t r, input logic [7:0] stamp);
      foreach (cfg_history[i])
        if (cfg_history[i].frame_stamp == stamp && r.valid && r.conf < cfg_history[i].cull_conf &&
            8'(stamp - r.stamp) > cfg_history[i].cull_window)
          return 1;
      return 0;
    endfunction
  endclass

endpackage
