package fme_ref_pkg;

  typedef logic [9:0] sample_t;

  // one 48x48 window component, indexed [row][column]
  typedef sample_t plane_t [0:47][0:47];

  // one 8x8 block component, indexed [row][column]
  typedef sample_t block_t [0:7][0:7];

  // luma taps at offsets -3 to +4, by quarter fraction
  localparam int LUMA_COEF [0:3][0:7] = '{
    '{0, 0, 0, 64, 0, 0, 0, 0},
    '{-1, 4, -10, 58, 17, -5, 1, 0},
    '{-1, 4, -11, 40, 40, -11, 4, -1},
    '{0, 1, -5, 17, 58, -10, 4, -1}
  };

  // chroma taps at offsets -1 to +2, by eighth fraction 0, 2, 4, 6
  localparam int CHROMA_COEF [0:3][0:3] = '{
    '{0, 64, 0, 0},
    '{-4, 54, 16, -2},
    '{-4, 36, 36, -4},
    '{-2, 16, 54, -4}
  };

  // quarter-sample luma tap: frac 0 to 3, tap 0 to 7
  function automatic int luma_coef(input int frac, input int tap);
    return LUMA_COEF[frac & 3][tap & 7];
  endfunction

  // eighth-sample chroma tap: frac8 0, 2, 4 or 6, tap 0 to 3
  function automatic int chroma_coef(input int frac8, input int tap);
    return CHROMA_COEF[(frac8 >> 1) & 3][tap & 3];
  endfunction

  // 8x8 prediction of one component: (ix, iy) is the integer sample of the
  // block's top-left corner in the window, fx and fy the quarter-sample
  // fractions; chroma selects the 4-tap filter at eighth fraction 2*fx, 2*fy
  function automatic void predict_block(
    const ref plane_t plane,
    input     bit     chroma,
    input     int     ix,
    input     int     iy,
    input     int     fx,
    input     int     fy,
    output    block_t pred
  );
    // a verilator no_inline_task keeps one copy of this body however many callers it has
    /* verilator no_inline_task */
    int taps;
    int first;
    int hrow [0:14][0:7];
    int sum;
    int v;
    int p;

    taps = chroma ? 4 : 8;
    first = chroma ? -1 : -3;

    // horizontal pass over every row the vertical taps reach
    for (int r = 0; r < taps + 7; r++) begin
      for (int c = 0; c < 8; c++) begin
        sum = 0;
        for (int t = 0; t < taps; t++) begin
          int coef;
          coef = chroma ? chroma_coef(2 * fx, t) : luma_coef(fx, t);
          if (coef != 0) begin
            sum += coef * int'(plane[iy + first + r][ix + c + first + t]);
          end
        end
        hrow[r][c] = sum >>> 2;
      end
    end

    // vertical pass, rounding and clipping
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        sum = 0;
        for (int t = 0; t < taps; t++) begin
          int coef;
          coef = chroma ? chroma_coef(2 * fy, t) : luma_coef(fy, t);
          sum += coef * hrow[r + t][c];
        end
        v = sum >>> 6;
        p = (v + 8) >>> 4;
        if (p < 0) begin
          p = 0;
        end
        if (p > 1023) begin
          p = 1023;
        end
        pred[r][c] = sample_t'(p);
      end
    end
  endfunction

  // SATD of source minus prediction: four 4x4 Hadamard blocks, unnormalized
  function automatic int block_satd(const ref block_t source, const ref block_t pred);
    int total;
    int d [0:3][0:3];
    int t [0:3][0:3];
    int m [0:3][0:3];

    total = 0;
    for (int by = 0; by < 8; by += 4) begin
      for (int bx = 0; bx < 8; bx += 4) begin
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 4; c++) begin
            d[r][c] = int'(source[by + r][bx + c]) - int'(pred[by + r][bx + c]);
          end
        end

        // rows
        for (int r = 0; r < 4; r++) begin
          t[r][0] = d[r][0] + d[r][1] + d[r][2] + d[r][3];
          t[r][1] = d[r][0] - d[r][1] + d[r][2] - d[r][3];
          t[r][2] = d[r][0] + d[r][1] - d[r][2] - d[r][3];
          t[r][3] = d[r][0] - d[r][1] - d[r][2] + d[r][3];
        end

        // columns
        for (int c = 0; c < 4; c++) begin
          m[0][c] = t[0][c] + t[1][c] + t[2][c] + t[3][c];
          m[1][c] = t[0][c] - t[1][c] + t[2][c] - t[3][c];
          m[2][c] = t[0][c] + t[1][c] - t[2][c] - t[3][c];
          m[3][c] = t[0][c] - t[1][c] - t[2][c] + t[3][c];
        end

        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 4; c++) begin
            total += (m[r][c] < 0) ? -m[r][c] : m[r][c];
          end
        end
      end
    end
    return total;
  endfunction

  // weighted cost from the three SATDs and the job's 8-bit weights
  function automatic int weighted_cost(
    input int satd_y,
    input int satd_cb,
    input int satd_cr,
    input int weight_y,
    input int weight_cb,
    input int weight_cr
  );
    return weight_y * satd_y + weight_cb * satd_cb + weight_cr * satd_cr;
  endfunction

  // header position to the searched position: brow is the block row 0 to 3
  function automatic void clamp_position(
    input  int x0,
    input  int y0,
    input  int brow,
    output int x0_clamped,
    output int y0_clamped,
    output bit clamped
  );
    int y_low;
    int y_high;

    y_low = 8 * brow + 4;
    y_high = 8 * brow + 12;
    x0_clamped = (x0 < 4) ? 4 : (x0 > 36) ? 36 : x0;
    y0_clamped = (y0 < y_low) ? y_low : (y0 > y_high) ? y_high : y0;
    clamped = (x0_clamped != x0) || (y0_clamped != y0);
  endfunction

  // offset in quarter samples of candidate index 0 to 15; half_dx and
  // half_dy are the best half-round offset, used by indices 8 to 15
  function automatic void candidate_offset(
    input  int index,
    input  int half_dx,
    input  int half_dy,
    output int dx,
    output int dy
  );
    int step;
    int position;

    step = (index < 8) ? 2 : 1;
    position = index & 7;

    // the eight neighbours in raster order, the centre left out
    if (position >= 4) begin
      position = position + 1;
    end
    dx = step * (position % 3 - 1);
    dy = step * (position / 3 - 1);
    if (index >= 8) begin
      dx += half_dx;
      dy += half_dy;
    end
  endfunction

  // cost of one candidate at quarter-sample position (4*x0 + dx, 4*y0 + dy)
  function automatic int candidate_cost(
    const ref plane_t plane_y,
    const ref plane_t plane_cb,
    const ref plane_t plane_cr,
    const ref block_t source_y,
    const ref block_t source_cb,
    const ref block_t source_cr,
    input     int     x0,
    input     int     y0,
    input     int     dx,
    input     int     dy,
    input     int     weight_y,
    input     int     weight_cb,
    input     int     weight_cr
  );
    block_t pred;
    int px;
    int py;
    int satd_y;
    int satd_cb;
    int satd_cr;

    px = 4 * x0 + dx;
    py = 4 * y0 + dy;
    predict_block(plane_y, 1'b0, px >>> 2, py >>> 2, px & 3, py & 3, pred);
    satd_y = block_satd(source_y, pred);
    predict_block(plane_cb, 1'b1, px >>> 2, py >>> 2, px & 3, py & 3, pred);
    satd_cb = block_satd(source_cb, pred);
    predict_block(plane_cr, 1'b1, px >>> 2, py >>> 2, px & 3, py & 3, pred);
    satd_cr = block_satd(source_cr, pred);
    return weighted_cost(satd_y, satd_cb, satd_cr, weight_y, weight_cb, weight_cr);
  endfunction

  // the 16-candidate search around a clamped position; ties go to the lower index
  function automatic void search_candidates(
    const ref plane_t plane_y,
    const ref plane_t plane_cb,
    const ref plane_t plane_cr,
    const ref block_t source_y,
    const ref block_t source_cb,
    const ref block_t source_cr,
    input     int     x0_clamped,
    input     int     y0_clamped,
    input     int     weight_y,
    input     int     weight_cb,
    input     int     weight_cr,
    output    int     best,
    output    int     best_dx,
    output    int     best_dy,
    output    int     best_cost
  );
    int half_dx;
    int half_dy;
    int dx;
    int dy;
    int cost;

    best = 0;
    best_dx = 0;
    best_dy = 0;
    best_cost = 0;
    half_dx = 0;
    half_dy = 0;
    for (int index = 0; index < 16; index++) begin
      if (index == 8) begin
        half_dx = best_dx;
        half_dy = best_dy;
      end
      candidate_offset(index, half_dx, half_dy, dx, dy);
      cost = candidate_cost(plane_y, plane_cb, plane_cr, source_y, source_cb, source_cr,
                            x0_clamped, y0_clamped, dx, dy, weight_y, weight_cb, weight_cr);
      if (index == 0 || cost < best_cost) begin
        best = index;
        best_dx = dx;
        best_dy = dy;
        best_cost = cost;
      end
    end
  endfunction

  // result beat as the engine sends it (engine field 0)
  function automatic logic [63:0] pack_result(
    input int tag,
    input bit clamped,
    input int best,
    input int dx,
    input int dy,
    input int gen,
    input int brow,
    input int cost
  );
    logic [63:0] beat;

    beat = '0;
    beat[63:48] = tag[15:0];
    beat[45] = clamped;
    beat[44:41] = best[3:0];
    beat[40:38] = dx[2:0];
    beat[37:35] = dy[2:0];
    beat[34:33] = gen[1:0];
    beat[32:31] = brow[1:0];
    beat[29:0] = cost[29:0];
    return beat;
  endfunction

  // job header beat: x0 and y0 are taken modulo 64
  function automatic logic [63:0] pack_header(
    input int tag,
    input int gen,
    input int brow,
    input int x0,
    input int y0
  );
    logic [63:0] beat;

    beat = '0;
    beat[63] = 1'b1;
    beat[62:47] = tag[15:0];
    beat[46:45] = gen[1:0];
    beat[44:43] = brow[1:0];
    beat[42:37] = x0[5:0];
    beat[36:31] = y0[5:0];
    return beat;
  endfunction

  // source beat 1 to 32 of a job: samples 6*(beat-1) to 6*(beat-1)+5 of
  // the 192 (luma, Cb, Cr, each 8x8 in raster order)
  function automatic logic [63:0] pack_source_beat(
    const ref block_t source_y,
    const ref block_t source_cb,
    const ref block_t source_cr,
    input int     beat
  );
    logic [63:0] word;
    int index;
    sample_t value;

    word = '0;
    for (int i = 0; i < 6; i++) begin
      index = 6 * (beat - 1) + i;
      case (index / 64)
        0: value = source_y[(index % 64) / 8][index % 8];
        1: value = source_cb[(index % 64) / 8][index % 8];
        default: value = source_cr[(index % 64) / 8][index % 8];
      endcase
      word[10 * i +: 10] = value;
    end
    return word;
  endfunction

  // fill beat of one window row half: comp 0 luma, 1 Cb, 2 Cr; bank 0
  // holds columns 0 to 23, bank 1 columns 24 to 47
  function automatic logic [255:0] pack_fill_beat(
    const ref plane_t plane,
    input int     comp,
    input int     bank,
    input int     row,
    input int     gen
  );
    logic [255:0] beat;

    beat = '0;
    for (int i = 0; i < 24; i++) begin
      beat[10 * i +: 10] = plane[row][24 * bank + i];
    end
    beat[241:240] = comp[1:0];
    beat[242] = bank[0];
    beat[248:243] = row[5:0];
    beat[250:249] = gen[1:0];
    return beat;
  endfunction

  // whole job: header fields, clamp, search and result beat
  function automatic logic [63:0] job_result(
    const ref plane_t      plane_y,
    const ref plane_t      plane_cb,
    const ref plane_t      plane_cr,
    const ref block_t      source_y,
    const ref block_t      source_cb,
    const ref block_t      source_cr,
    input     logic [63:0] header,
    input     int          weight_y,
    input     int          weight_cb,
    input     int          weight_cr
  );
    int x0_clamped;
    int y0_clamped;
    bit clamped;
    int best;
    int dx;
    int dy;
    int cost;

    clamp_position(int'(header[42:37]), int'(header[36:31]), int'(header[44:43]),
                   x0_clamped, y0_clamped, clamped);
    search_candidates(plane_y, plane_cb, plane_cr, source_y, source_cb, source_cr,
                      x0_clamped, y0_clamped, weight_y, weight_cb, weight_cr,
                      best, dx, dy, cost);
    return pack_result(int'(header[62:47]), clamped, best, dx, dy,
                       int'(header[46:45]), int'(header[44:43]), cost);
  endfunction

endpackage
