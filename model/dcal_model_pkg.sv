// Bit-exact reference model of the DCAL datapath, coefficient sets and LMS engine
package dcal_model_pkg;

  localparam int FRAME_CYCLES = 512;
  localparam int MAX_TAPS = 8;
  localparam int HIST_CYCLES = 4096;
  localparam int HIST_SAMPLES = 4 * HIST_CYCLES;

  // Arithmetic
  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint rshift(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sext(longint value, int bits);
    longint mask;
    mask = (longint'(1) <<< bits) - 1;
    value = value & mask;
    if (value[bits-1]) value = value - (longint'(1) <<< bits);
    return value;
  endfunction

  function automatic int coarse_code(int sample);
    return ((sample >> 8) & 8'hFF) ^ 8'h80;
  endfunction

  // A register write followed at once by a read on the bus, met by a short core reset. Each access is performed
  // once, before or after the reset, or not at all when it ends with ERROR, and the write is performed before the
  // read. The register then holds its reset value or the written bits, and a read that ends OKAY returns its word
  // as it was before the reset or, for a word that the reset clears, that word's reset value. A read that saw the
  // word from before the reset places the write before the reset as well. A reset that the core did not see
  // changes nothing. Returns an empty string for a legal outcome, else what is wrong with it.
  function automatic string short_reset_fault(bit reset_seen, bit write_error, bit [31:0] written,
                                              bit [31:0] register_after, bit [31:0] register_reset, bit read_error,
                                              bit [31:0] read_data, bit [31:0] word_before, bit [31:0] word_reset,
                                              bit word_kept);
    if (!reset_seen) begin
      if (write_error || read_error) return "ERROR without a core reset";
      if (register_after != written) return $sformatf("register holds %h, written %h", register_after, written);
      if (read_data != word_before) return $sformatf("read gave %h, its word is %h", read_data, word_before);
      return "";
    end
    if (register_after != written && register_after != register_reset)
      return $sformatf("register holds %h, neither the written %h nor its reset value %h", register_after, written,
                       register_reset);
    if (read_error) return "";
    if (read_data == word_before) begin
      if (!word_kept && register_after == written && written != register_reset)
        return "the read was performed before the reset, yet the write ahead of it holds after the reset";
      return "";
    end
    if (word_kept) return $sformatf("read gave %h, its word is %h", read_data, word_before);
    if (read_data != word_reset)
      return $sformatf("read gave %h, neither its word %h nor the word's reset value %h", read_data, word_before,
                       word_reset);
    return "";
  endfunction

  // One coefficient set, in shadow (20-bit) or active (12-bit) units
  class dcal_set;
    int tap [4][MAX_TAPS];
    int ofs [4];

    function dcal_set copy();
      dcal_set other;
      other = new;
      other.tap = tap;
      other.ofs = ofs;
      return other;
    endfunction

    function bit same(dcal_set other);
      for (int q = 0; q < 4; q++) begin
        if (ofs[q] != other.ofs[q]) return 0;
        for (int k = 0; k < MAX_TAPS; k++)
          if (tap[q][k] != other.tap[q][k]) return 0;
      end
      return 1;
    endfunction

    function string image(int taps);
      string text;
      text = "";
      for (int q = 0; q < 4; q++) begin
        text = {text, $sformatf(" q%0d:", q)};
        for (int k = 0; k < taps; k++) text = {text, $sformatf(" %0d", tap[q][k])};
        text = {text, $sformatf(" o=%0d", ofs[q])};
      end
      return text;
    endfunction
  endclass

  // A swap whose frame is not known in advance, from a commit that meets a boundary or from an LMS pass
  class dcal_candidate;
    int kind;
    longint capture_frame;
    longint first_frame;
    bit computed;
    bit live;
    bit distinguished;
    dcal_set base;
    dcal_set shadow;
    dcal_set active;
  endclass

  localparam int SOFTWARE_SWAP = 1;
  localparam int LMS_SWAP = 2;

  class dcal_model;
    int taps;
    int k0;

    // Registers
    bit enable;
    bit cal_auto;
    bit [3:0] lane_en;
    int delay;
    int cap_lag;
    int tap_shift;
    int ofs_shift;
    int pass_count;
    int swap_count;
    bit commit_pending;

    // Level tables, not cleared by reset
    bit [31:0] table_word [4][256];
    bit table_known [4][256];
    int unknown_reads;
    int residual_saturations;
    int fine_saturations;

    // Coefficient sets
    dcal_set active;
    dcal_set shadow;

    // Input history by sample and cycle
    longint cycle;
    int sample_hist [HIST_SAMPLES];
    int code_hist [HIST_SAMPLES];
    int res_hist [HIST_SAMPLES];
    bit [47:0] obs_hist [HIST_CYCLES];
    bit obs_valid_hist [HIST_CYCLES];

    // Capture memories, not cleared by reset
    bit [63:0] cap_ref [FRAME_CYCLES];
    bit [63:0] cap_obs [FRAME_CYCLES];
    bit cap_known;

    function new(int taps_built);
      taps = taps_built;
      k0 = (taps - 1) / 2;
      active = new;
      shadow = new;
      cap_known = 0;
      unknown_reads = 0;
      residual_saturations = 0;
      fine_saturations = 0;
      for (int j = 0; j < 4; j++)
        for (int a = 0; a < 256; a++) begin
          table_word[j][a] = 0;
          table_known[j][a] = 0;
        end
      for (int i = 0; i < FRAME_CYCLES; i++) begin
        cap_ref[i] = 0;
        cap_obs[i] = 0;
      end
      reset();
    endfunction

    // TAPS as read from the ID register, before any coefficient is written
    function void configure(int taps_built);
      taps = taps_built;
      k0 = (taps - 1) / 2;
      delay = 36 + k0;
      for (int q = 0; q < 4; q++)
        for (int k = 0; k < MAX_TAPS; k++) begin
          shadow.tap[q][k] = (k == k0) ? 256 * 1024 : 0;
          active.tap[q][k] = (k == k0) ? 1024 : 0;
        end
    endfunction

    // Core reset: registers, sets, pipeline and counters
    function void reset();
      enable = 0;
      cal_auto = 0;
      lane_en = 4'hF;
      delay = 36 + k0;
      cap_lag = 0;
      tap_shift = 8;
      ofs_shift = 3;
      pass_count = 0;
      swap_count = 0;
      commit_pending = 0;
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < MAX_TAPS; k++) begin
          shadow.tap[q][k] = (k == k0) ? 256 * 1024 : 0;
          active.tap[q][k] = (k == k0) ? 1024 : 0;
        end
        shadow.ofs[q] = 0;
        active.ofs[q] = 0;
      end
      cycle = -1;
      for (int n = 0; n < HIST_SAMPLES; n++) begin
        sample_hist[n] = 0;
        code_hist[n] = 8'h80;
        res_hist[n] = 0;
      end
      for (int m = 0; m < HIST_CYCLES; m++) begin
        obs_hist[m] = 0;
        obs_valid_hist[m] = 0;
      end
    endfunction

    // Register images
    function bit [31:0] ctrl_word();
      return {24'h0, lane_en, 2'b00, cal_auto, enable};
    endfunction

    function bit [31:0] step_word();
      return {19'h0, 5'(ofs_shift), 3'b000, 5'(tap_shift)};
    endfunction

    function bit [31:0] count_word();
      return {16'(swap_count), 16'(pass_count)};
    endfunction

    function bit [31:0] id_word();
      return 32'hDCA1_0100 + 32'(taps);
    endfunction

    // Tables
    function void table_write(int phase, int address, bit [31:0] word);
      table_word[phase][address] = word;
      table_known[phase][address] = 1;
    endfunction

    function int level(int phase, int code);
      if (!table_known[phase][code]) unknown_reads++;
      return int'(sext(longint'(table_word[phase][code]), 17));
    endfunction

    // Input register takes one cycle
    function void take_cycle(bit [63:0] data, bit valid, bit [47:0] obs, bit obs_valid);
      int slot;
      cycle++;
      for (int p = 0; p < 4; p++) begin
        longint n;
        int x;
        int code;
        int res;
        n = 4 * cycle + p;
        x = valid ? int'($signed(data[16*p +: 16])) : 0;
        if (enable) begin
          longint difference;
          code = coarse_code(x);
          difference = longint'(x) - longint'(level(int'((n + delay) % 4), code));
          res = int'(sat(difference, 14));
          if (res != difference) residual_saturations++;
        end else begin
          code = 8'h80;
          res = 0;
        end
        slot = int'(n % HIST_SAMPLES);
        sample_hist[slot] = enable ? x : 0;
        code_hist[slot] = code;
        res_hist[slot] = res;
      end
      slot = int'(cycle % HIST_CYCLES);
      obs_hist[slot] = obs;
      obs_valid_hist[slot] = obs_valid;
    endfunction

    function int code_at(longint n);
      if (n < 0) return 8'h80;
      return code_hist[int'(n % HIST_SAMPLES)];
    endfunction

    function int res_at(longint n);
      if (n < 0) return 0;
      return res_hist[int'(n % HIST_SAMPLES)];
    endfunction

    // Sample as taken while enabled, for the ideal output
    function int sample_at(longint n);
      if (n < 0) return 0;
      return sample_hist[int'(n % HIST_SAMPLES)];
    endfunction

    // FIR output y[n] with an active-format set
    function int fir(longint n, dcal_set set);
      int q;
      longint acc;
      q = int'(n % 4);
      acc = longint'(set.ofs[q]) * 1024 + 512;
      for (int k = 0; k < taps; k++)
        acc += longint'(set.tap[q][k]) * longint'(res_at(n - k));
      if (sat(acc >>> 10, 14) != (acc >>> 10)) fine_saturations++;
      return int'(sat(acc >>> 10, 14));
    endfunction

    // Lane words of output cycle c
    function void lanes(longint c, dcal_set set, output bit [15:0] c0, output bit [15:0] c1,
                        output bit [27:0] f0, output bit [27:0] f1);
      bit [7:0] code [4];
      bit [13:0] fine [4];
      for (int q = 0; q < 4; q++) begin
        longint t;
        t = 4 * c + q;
        code[q] = 8'(code_at(t - delay));
        if (c < 9) fine[q] = 0;
        else fine[q] = 14'(fir(t - 36, set));
      end
      c0 = {code[1], code[0]};
      c1 = {code[3], code[2]};
      f0 = {fine[1], fine[0]};
      f1 = {fine[3], fine[2]};
    endfunction

    // Coefficient sets
    function dcal_set rounded(dcal_set source);
      dcal_set result;
      result = new;
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < MAX_TAPS; k++)
          result.tap[q][k] = (k < taps) ? int'(sat(rshift(longint'(source.tap[q][k]), 8), 12)) : 0;
        result.ofs[q] = int'(sat(rshift(longint'(source.ofs[q]), 8), 12));
      end
      return result;
    endfunction

    function void shadow_write_tap(int q, int k, bit [31:0] word);
      shadow.tap[q][k] = int'(sext(longint'(word), 20));
    endfunction

    function void shadow_write_ofs(int q, bit [31:0] word);
      shadow.ofs[q] = int'(sext(longint'(word), 20));
    endfunction

    function void commit();
      commit_pending = 1;
    endfunction

    function void swap();
      active = rounded(shadow);
      commit_pending = 0;
      swap_count = (swap_count + 1) & 16'hFFFF;
    endfunction

    // Capture of the frame that starts at input cycle 512 * frame
    function void capture(longint frame, int lag);
      for (int i = 0; i < FRAME_CYCLES; i++) begin
        longint m;
        bit [63:0] word;
        int slot;
        m = frame * FRAME_CYCLES + i;
        word = 0;
        for (int p = 0; p < 4; p++) word[14*p +: 14] = 14'(res_at(4 * m + p));
        cap_ref[i] = word;
        slot = int'((m + lag) % HIST_CYCLES);
        cap_obs[i] = {15'h0, obs_valid_hist[slot], obs_hist[slot]};
      end
      cap_known = 1;
    endfunction

    // LMS sums over the capture memories
    function void gradient(output longint grad [4][MAX_TAPS], output longint osum [4]);
      for (int q = 0; q < 4; q++) begin
        osum[q] = 0;
        for (int k = 0; k < MAX_TAPS; k++) grad[q][k] = 0;
      end
      for (int i = 0; i < FRAME_CYCLES; i++) begin
        if (cap_obs[i][48]) begin
          for (int q = 0; q < 4; q++) begin
            longint e;
            e = sext(longint'(cap_obs[i][12*q +: 12]), 12);
            osum[q] += e;
            for (int k = 0; k < taps; k++) begin
              int j;
              j = 4 * i + q - k;
              if (j >= 0) grad[q][k] += e * sext(longint'(cap_ref[j / 4][14 * (j % 4) +: 14]), 14);
            end
          end
        end
      end
    endfunction

    // Shadow set after one LMS pass on the capture memories
    function dcal_set lms_result(dcal_set base);
      longint grad [4][MAX_TAPS];
      longint osum [4];
      dcal_set result;
      gradient(grad, osum);
      result = base.copy();
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < taps; k++)
          result.tap[q][k] = int'(sat(longint'(base.tap[q][k]) + rshift(grad[q][k], tap_shift), 20));
        result.ofs[q] = int'(sat(longint'(base.ofs[q]) + rshift(osum[q], ofs_shift), 20));
      end
      return result;
    endfunction

    // Installs an LMS set: shadow written, committed and swapped
    function void lms_install(dcal_set result);
      shadow = result.copy();
      pass_count = (pass_count + 1) & 16'hFFFF;
      swap();
    endfunction
  endclass

endpackage
