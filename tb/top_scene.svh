// ------------------------------------------------------------------------------
// top_scene.svh          Random numbers, packets and hit scenes of the bench
// ------------------------------------------------------------------------------

  // ----------------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------------

  localparam int STREAM_TEST = 0;
  localparam int STREAM_EV   = 1;
  localparam int STREAM_WB   = 2;
  localparam int STREAM_RES  = 3;
  localparam int STREAM_RD   = 4;

  // Own generators, seeded from +seed, so a run repeats in every simulator
  class bench_random;

    longint unsigned state [5];

    function new(longint unsigned seed);
      for (int i = 0; i < 5; i++) begin
        state[i] = 64'h9E37_79B9_7F4A_7C15 * (seed + 64'(i) + 1);
        if (state[i] == 0)
          state[i] = 64'h1234_5678;
        void'(next(i));
        void'(next(i));
      end
    endfunction

    function longint unsigned next(int stream);
      longint unsigned x;
      x = state[stream];
      x ^= x << 13;
      x ^= x >> 7;
      x ^= x << 17;
      state[stream] = x;
      return x;
    endfunction

    function int unsigned below(int stream, int unsigned range);
      if (range == 0)
        return 0;
      return int'((next(stream) >> 11) % range);
    endfunction

    function int between(int stream, int low, int high);
      return low + int'(below(stream, high - low + 1));
    endfunction

  endclass

  // ----------------------------------------------------------------------------
  // Packets
  // ----------------------------------------------------------------------------

  function automatic logic [383:0] packet_beat(logic [7:0] opcode, logic [7:0] slice, logic [7:0] argument);
    logic [383:0] beat;
    beat         = '0;
    beat[23:0]   = LANE_PACKET;
    beat[47:24]  = {opcode, slice, argument};
    return beat;
  endfunction

  function automatic logic [23:0] hit_word(bit mark, bit spare, int pixel, int code);
    return {mark, spare, 7'(pixel), 15'(code)};
  endfunction

  function automatic logic [383:0] hit_beat_all(logic [23:0] lane0, logic [23:0] others);
    logic [383:0] beat;
    beat       = {16{others}};
    beat[23:0] = lane0;
    return beat;
  endfunction

  // ----------------------------------------------------------------------------
  // Scenes: what each pixel receives in a flash
  // ----------------------------------------------------------------------------

  class top_scene;

    top_model    model;
    bench_random rng;

    // Return hits fall at the pixel's true window start plus this shape. Its
    // mean is exactly 32 bins, so a window placed at the true start gives a
    // zero residual.
    int          return_shape [16];

    int          true_start [SLICES][PIXELS];
    int          returns    [SLICES][PIXELS];
    int          density    [SLICES][PIXELS][CODES];
    int          extra      [SLICES][PIXELS];
    int          outside    [SLICES];
    int          marked_pct;
    int          empty_pct;

    logic [23:0]  slice_hits [SLICES][$];
    logic [383:0] beats [$];

    function new(top_model model_handle, bench_random rng_handle);
      model        = model_handle;
      rng          = rng_handle;
      return_shape = '{26, 28, 29, 30, 31, 31, 32, 32, 32, 32, 33, 33, 34, 35, 36, 38};
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < SLICES; s++) begin
        outside[s] = 0;
        slice_hits[s].delete();
        for (int p = 0; p < PIXELS; p++) begin
          true_start[s][p] = int'(model.reg_offset_init);
          returns[s][p]    = 0;
          extra[s][p]      = 0;
          for (int c = 0; c < CODES; c++)
            density[s][p][c] = 0;
        end
      end
      marked_pct = 5;
      empty_pct  = 0;
    endfunction

    // --------------------------------------------------------------------------
    // Densities and skews
    // --------------------------------------------------------------------------

    // Alternating 1 and 3 hits per code: measured widths 64 and 192 at N = 64
    function void density_alternating(int s, int p);
      for (int c = 0; c < CODES; c++)
        density[s][p][c] = (c % 2 == 0) ? 1 : 3;
    endfunction

    // 1 to 4 hits per code: widths 51, 102, 153 and 204 at N = 80
    function void density_ramp(int s, int p);
      for (int c = 0; c < CODES; c++)
        density[s][p][c] = 1 + (c % 4);
    endfunction

    // Code 0 measures 511, above what the table can hold, so the pixel never
    // passes and its group runs to the iteration limit.
    function void density_too_wide(int s, int p);
      for (int c = 0; c < CODES; c++)
        density[s][p][c] = (c == 0) ? 8 : (c < 29) ? 2 : 0;
    endfunction

    function int skew(int low, int high);
      int magnitude;
      magnitude = rng.between(STREAM_TEST, low, high);
      return (rng.below(STREAM_TEST, 2) == 0) ? magnitude : -magnitude;
    endfunction

    // --------------------------------------------------------------------------
    // Hit words
    // --------------------------------------------------------------------------

    function bit random_mark();
      return rng.below(STREAM_TEST, 100) < marked_pct;
    endfunction

    // A code outside the pixel's current window, with the given fine code
    function int ambient_code(int slice, int p, int fine);
      int          code;
      logic [15:0] distance;
      for (int tries = 0; tries < 100; tries++) begin
        code     = rng.between(STREAM_TEST, 0, 1023) * 32 + fine;
        distance = {1'b0, 15'(code) - model.model_offset[slice][p]};
        if (distance >= 16'd64)
          return code;
      end
      return fine;
    endfunction

    function void shuffle(int slice);
      logic [23:0] swap;
      int          j;
      for (int i = slice_hits[slice].size() - 1; i > 0; i--) begin
        j                    = int'(rng.below(STREAM_TEST, i + 1));
        swap                 = slice_hits[slice][i];
        slice_hits[slice][i] = slice_hits[slice][j];
        slice_hits[slice][j] = swap;
      end
    endfunction

    // Hit words of every pixel, in random order within each slice
    function void make_hits();
      int pixel;
      int code;
      for (int s = 0; s < SLICES; s++) begin
        slice_hits[s].delete();
        for (int p = 0; p < PIXELS; p++) begin
          pixel = int'(model.model_base) + p;
          for (int i = 0; i < returns[s][p]; i++) begin
            code = (true_start[s][p] + return_shape[i % 16]) & 16'h7FFF;
            slice_hits[s].push_back(hit_word(random_mark(), rng.below(STREAM_TEST, 2) == 1, pixel, code));
          end
          for (int c = 0; c < CODES; c++)
            for (int i = 0; i < density[s][p][c]; i++)
              slice_hits[s].push_back(hit_word(random_mark(), rng.below(STREAM_TEST, 2) == 1, pixel,
                                               ambient_code(s, p, c)));
          for (int i = 0; i < extra[s][p]; i++)
            slice_hits[s].push_back(hit_word(random_mark(), rng.below(STREAM_TEST, 2) == 1, pixel,
                                             ambient_code(s, p, rng.between(STREAM_TEST, 0, 31))));
        end
        for (int i = 0; i < outside[s]; i++) begin
          pixel = (int'(model.model_base) + PIXELS + rng.between(STREAM_TEST, 0, 63)) % 128;
          slice_hits[s].push_back(hit_word(random_mark(), 1'b0, pixel, rng.between(STREAM_TEST, 0, 32767)));
        end
        shuffle(s);
      end
      pack_hits();
    endfunction

    // Two words per slice in each beat. Lane 0 never carries 24'hFFFFFF,
    // which would make the beat a packet, and a word equal to the empty code
    // is not sent, since it would read as no hit.
    function void pack_hits();
      logic [383:0] beat;
      bit           any;
      bit           left;
      logic [23:0]  word;
      forever begin
        any  = 1'b0;
        left = 1'b0;
        beat = {16{LANE_EMPTY}};
        for (int s = 0; s < SLICES; s++) begin
          for (int j = 0; j < 2; j++) begin
            while (slice_hits[s].size() != 0 && slice_hits[s][0] == LANE_EMPTY)
              void'(slice_hits[s].pop_front());
            if (slice_hits[s].size() != 0 && rng.below(STREAM_TEST, 100) >= empty_pct) begin
              word = slice_hits[s][0];
              if (s == 0 && j == 0 && word == LANE_PACKET)
                continue;
              void'(slice_hits[s].pop_front());
              beat[24*(2*s + j) +: 24] = word;
              any = 1'b1;
            end
          end
          if (slice_hits[s].size() != 0)
            left = 1'b1;
        end
        if (!any && !left)
          break;
        if (any)
          beats.push_back(beat);
      end
    endfunction

    // --------------------------------------------------------------------------
    // Scenes of the tests
    // --------------------------------------------------------------------------

    // Every fourth pixel with returns near the initial offset
    function void mini(int offset);
      clear();
      for (int s = 0; s < SLICES; s++) begin
        outside[s] = 2;
        for (int p = 0; p < PIXELS; p += 4) begin
          true_start[s][p] = offset + skew(0, 4);
          returns[s][p]    = 8;
          extra[s][p]      = 1;
        end
        density_alternating(s, 5);
      end
    endfunction

    // Returns and some ambient hits for every pixel
    function void busy();
      clear();
      for (int s = 0; s < SLICES; s++)
        for (int p = 0; p < PIXELS; p++) begin
          returns[s][p] = (p % 4 == 0) ? 16 : 0;
          extra[s][p]   = 4;
        end
    endfunction

    // Returns of every fourth pixel 4 to 24 codes either side of an initial
    // offset of 0, so that the windows of half of them move below code 0
    function void low_codes();
      clear();
      marked_pct = 0;
      for (int s = 0; s < SLICES; s++) begin
        outside[s] = 2;
        for (int p = 0; p < PIXELS; p += 4) begin
          true_start[s][p] = (p % 8 == 0) ? -rng.between(STREAM_TEST, 4, 24) : rng.between(STREAM_TEST, 4, 24);
          returns[s][p]    = 16;
          extra[s][p]      = 2;
        end
      end
    endfunction

    // Slice 0 is right from the start, slices 1, 3 and 4 are a few bins off,
    // slice 5 far enough off to lose returns off the window's edge, slice 6
    // is loaded right, slices 2, 4 and 6 have nonuniform code densities and
    // slice 7 one code too wide to ever pass.
    function void calibration(int group);
      int density_pixels [8];
      density_pixels = '{3, 11, 19, 27, 35, 43, 51, 59};
      clear();
      for (int s = 0; s < SLICES; s++) begin
        outside[s] = 5;
        for (int p = 0; p < PIXELS; p++) begin
          returns[s][p] = (p % 4 == 1 || p % 8 == 3) ? 16 : 0;
          extra[s][p]   = rng.between(STREAM_TEST, 0, 3);
          case (s)
            1:       true_start[s][p] += skew(0, 6);
            3:       true_start[s][p] += skew(0, 3);
            4:       true_start[s][p] += skew(0, 2);
            5: begin
              true_start[s][p] += skew(18, 28);
              returns[s][p]     = 2 * returns[s][p];
            end
            6:       true_start[s][p] += rng.between(STREAM_TEST, 20, 30);
            default: ;
          endcase
        end
      end
      for (int i = 0; i < 8; i++) begin
        density_alternating(2, density_pixels[i]);
        density_ramp(4, density_pixels[i]);
        density_alternating(6, density_pixels[i]);
        extra[2][density_pixels[i]] = 0;
        extra[4][density_pixels[i]] = 0;
        extra[6][density_pixels[i]] = 0;
      end
      density_too_wide(7, 3 + 8 * group);
      extra[7][3 + 8 * group] = 0;

      // Dead pixels
      returns[3][9]  = 0;
      returns[3][37] = 0;
      returns[5][20] = 0;
    endfunction

    // Every pixel a few bins off its current offset, with empty lanes, many
    // marked words and more outside hits than the trailer counts
    function void link();
      clear();
      empty_pct  = 30;
      marked_pct = 20;
      for (int s = 0; s < SLICES; s++) begin
        outside[s] = (s == 5) ? 300 : 7;
        for (int p = 0; p < PIXELS; p++) begin
          true_start[s][p] = int'(model.model_offset[s][p]) + skew(0, 5);
          returns[s][p]    = (p % 4 == s % 4) ? 10 : 0;
          extra[s][p]      = 2;
        end
        density_ramp(s, 7);
      end
    endfunction

    // Pixel 0 has no ambient hits, pixel 1 fewer than N_MIN, pixel 2 enough
    // for a width update, pixel 3 ambient hits but no returns and pixel 4
    // one return less than M0_MIN.
    function void failed(bit with_returns, int skew_low, int skew_high);
      clear();
      for (int s = 0; s < SLICES; s++) begin
        outside[s] = 1;
        for (int p = 0; p < PIXELS; p++) begin
          true_start[s][p] = int'(model.model_offset[s][p]);
          if (skew_high != 0)
            true_start[s][p] += skew(skew_low, skew_high);
          returns[s][p] = (with_returns && (p < 8 || p % 4 == 0)) ? 16 : 0;
        end
        for (int c = 0; c < CODES; c++) begin
          density[s][1][c] = (c < 20) ? 1 : 0;
          density[s][2][c] = 2;
          density[s][3][c] = 2;
          density[s][4][c] = 2;
        end
        returns[s][3] = 0;
        returns[s][4] = with_returns ? 15 : 0;
      end
    endfunction

  endclass
