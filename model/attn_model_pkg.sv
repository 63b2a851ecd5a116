package attn_model_pkg;

  typedef logic [31:0] fp32_t;
  typedef logic [15:0] bf16_t;

  localparam int HEADS = 8;
  localparam int DIMS = 128;
  localparam int TOKENS = 128;
  localparam int PARTS = 4;
  localparam int TILE_BEATS = 296;
  localparam int QUERY_BEATS = 64;

  // rounding and packing

  // value = sign * magnitude * 2^scale, rounded to nearest even, flushed below 2^-126
  function automatic fp32_t fround(bit sign, logic [127:0] magnitude, int scale);
    int top;
    int shift;
    int exponent;
    logic [127:0] kept;
    logic [127:0] rest;
    logic [127:0] half;

    if (magnitude == 0)
      return {sign, 31'd0};
    top = 127;
    while (!magnitude[top])
      top--;
    shift = top - 23;
    if (shift > 0) begin
      kept = magnitude >> shift;
      rest = magnitude & ((128'd1 << shift) - 128'd1);
      half = 128'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 128'd1;
      if (kept[24]) begin
        kept = kept >> 1;
        shift++;
      end
    end else begin
      kept = magnitude << (-shift);
    end

    exponent = shift + scale + 23 + 127;
    if (exponent < 1)
      return {sign, 31'd0};
    if (exponent > 254)
      return {sign, 8'hFF, 23'd0};
    return {sign, exponent[7:0], kept[22:0]};
  endfunction

  function automatic bit is_zero(fp32_t x);
    return x[30:23] == 8'd0;
  endfunction

  function automatic logic [23:0] significand(fp32_t x);
    return {1'b1, x[22:0]};
  endfunction

  // binary32 operations

  function automatic fp32_t fadd(fp32_t a, fp32_t b);
    fp32_t larger;
    fp32_t smaller;
    int distance;
    logic [127:0] larger_part;
    logic [127:0] smaller_part;
    logic [127:0] sum;
    bit sign;

    if (is_zero(a) && is_zero(b))
      return 32'd0;
    if (is_zero(a))
      return b;
    if (is_zero(b))
      return a;

    if (a[30:23] >= b[30:23]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    distance = int'(larger[30:23]) - int'(smaller[30:23]);
    larger_part = 128'(significand(larger)) << 64;

    // beyond 64 places the smaller operand only decides the rounding, as a sticky bit
    if (distance <= 64)
      smaller_part = 128'(significand(smaller)) << (64 - distance);
    else
      smaller_part = 128'd1;

    if (larger[31] == smaller[31]) begin
      sum = larger_part + smaller_part;
      sign = larger[31];
    end else if (larger_part >= smaller_part) begin
      sum = larger_part - smaller_part;
      sign = larger[31];
    end else begin
      sum = smaller_part - larger_part;
      sign = smaller[31];
    end
    if (sum == 0)
      return 32'd0;
    return fround(sign, sum, int'(larger[30:23]) - 150 - 64);
  endfunction

  function automatic fp32_t fsub(fp32_t a, fp32_t b);
    return fadd(a, {~b[31], b[30:0]});
  endfunction

  function automatic fp32_t fmul(fp32_t a, fp32_t b);
    logic [127:0] product;

    if (is_zero(a) || is_zero(b))
      return {a[31] ^ b[31], 31'd0};
    product = 128'(significand(a)) * 128'(significand(b));
    return fround(a[31] ^ b[31], product, int'(a[30:23]) + int'(b[30:23]) - 300);
  endfunction

  function automatic fp32_t frcp(fp32_t a);
    logic [127:0] quotient;
    logic [127:0] remainder;

    if (is_zero(a))
      return {a[31], 8'hFF, 23'd0};
    quotient = (128'd1 << 100) / 128'(significand(a));
    remainder = (128'd1 << 100) % 128'(significand(a));
    return fround(a[31], {quotient[126:0], remainder != 0}, 49 - int'(a[30:23]));
  endfunction

  function automatic fp32_t i2f(longint value);
    logic [127:0] magnitude;

    if (value == 0)
      return 32'd0;
    magnitude = value < 0 ? 128'(-value) : 128'(value);
    return fround(value < 0, magnitude, 0);
  endfunction

  function automatic fp32_t ldexp(fp32_t x, int k);
    int exponent;

    if (is_zero(x))
      return {x[31], 31'd0};
    exponent = int'(x[30:23]) + k;
    if (exponent < 1)
      return {x[31], 31'd0};
    if (exponent > 254)
      return {x[31], 8'hFF, 23'd0};
    return {x[31], exponent[7:0], x[22:0]};
  endfunction

  // order key: zero exponent fields are zeros of either sign
  function automatic longint order_key(fp32_t x);
    if (is_zero(x))
      return 0;
    return x[31] ? -longint'(x[30:0]) : longint'(x[30:0]);
  endfunction

  function automatic fp32_t fmax(fp32_t a, fp32_t b);
    return order_key(b) > order_key(a) ? b : a;
  endfunction

  function automatic fp32_t bf16(bf16_t x);
    return {x, 16'd0};
  endfunction

  function automatic bf16_t rne16(fp32_t x);
    logic [32:0] rounded;

    rounded = 33'(x) + 33'h7FFF + 33'(x[16]);
    return rounded[31:16];
  endfunction

  // fixed-point conversions

  function automatic int zfix(bf16_t z);
    int exponent;
    int mantissa;
    int places;
    int count;

    exponent = int'(z[14:7]);
    mantissa = 128 + int'(z[6:0]);
    if (z[15] || exponent == 0)
      return 0;
    if (exponent >= 126) begin
      if (exponent - 126 > 5)
        return 4095;
      count = mantissa << (exponent - 126);
    end else begin
      places = 126 - exponent;
      count = places > 9 ? 0 : (mantissa + (1 << (places - 1))) >> places;
    end
    return count > 4095 ? 4095 : count;
  endfunction

  function automatic int exp2_entry(int b);
    return int'($floor(65536.0 * $pow(2.0, -real'(b) / 64.0) + 0.5));
  endfunction

  // 2^x for x <= 0, 16 fraction bits
  function automatic int exp2fix(fp32_t x);
    longint mantissa;
    int places;
    longint steps;

    if (is_zero(x) || !x[31])
      return exp2_entry(0);
    mantissa = longint'(significand(x));
    places = 144 - int'(x[30:23]);
    if (places <= 0)
      steps = -places > 20 ? 2047 : mantissa << (-places);
    else if (places > 40)
      steps = 0;
    else
      steps = (mantissa + (longint'(1) << (places - 1))) >> places;
    if (steps > 2047)
      steps = 2047;
    return exp2_entry(int'(steps % 64)) >> (steps / 64);
  endfunction

  function automatic int exponent_field(bf16_t x);
    return int'(x[14:7]);
  endfunction

  function automatic real power2(int k);
    return $pow(2.0, real'(k));
  endfunction

  function automatic real bf16_real(bf16_t x);
    real magnitude;

    if (x[14:7] == 0)
      magnitude = real'(x[6:0]) * power2(-133);
    else
      magnitude = real'(128 + int'(x[6:0])) * power2(int'(x[14:7]) - 134);
    return x[15] ? -magnitude : magnitude;
  endfunction

  function automatic real fp32_real(fp32_t x);
    int mantissa;
    real magnitude;

    if (is_zero(x))
      return 0.0;
    mantissa = int'(significand(x));
    magnitude = real'(mantissa) * power2(int'(x[30:23]) - 150);
    return x[31] ? -magnitude : magnitude;
  endfunction

  // token data of one tile and its fill beats

  class attn_tile;
    logic [3:0] key [TOKENS][DIMS];
    logic [3:0] value [TOKENS][DIMS];
    logic [95:0] outliers [TOKENS];
    logic [63:0] scales [TOKENS];

    function logic [511:0] key_row(int token);
      logic [511:0] row;

      for (int d = 0; d < DIMS; d++)
        row[4*d +: 4] = key[token][d];
      return row;
    endfunction

    function logic [511:0] value_row(int token);
      logic [511:0] row;

      for (int d = 0; d < DIMS; d++)
        row[4*d +: 4] = value[token][d];
      return row;
    endfunction

    function logic [511:0] outlier_beat(int index);
      logic [1535:0] stream;

      for (int t = 0; t < 16; t++)
        stream[96*t +: 96] = outliers[16*(index/3) + t];
      return stream[512*(index%3) +: 512];
    endfunction

    function logic [511:0] scale_beat(int index);
      logic [511:0] records;

      for (int i = 0; i < 8; i++)
        records[64*i +: 64] = scales[8*index + i];
      return records;
    endfunction

    // segment g carries tokens 16g to 16g + 15 in 37 beats
    function logic [511:0] beat(int number);
      int segment;
      int position;

      segment = number / 37;
      position = number % 37;
      case (position)
        0: return outlier_beat(3*segment);
        12: return outlier_beat(3*segment + 1);
        24: return outlier_beat(3*segment + 2);
        6: return scale_beat(2*segment);
        30: return scale_beat(2*segment + 1);
        default: ;
      endcase
      if (position < 19) begin
        if (position < 6)
          return key_row(16*segment + position - 1);
        if (position < 12)
          return key_row(16*segment + position - 2);
        return key_row(16*segment + position - 3);
      end
      if (position < 24)
        return value_row(16*segment + position - 19);
      if (position < 30)
        return value_row(16*segment + position - 20);
      return value_row(16*segment + position - 21);
    endfunction

    function bf16_t key_scale(int token);
      return scales[token][15:0];
    endfunction

    function bf16_t key_zero(int token);
      return scales[token][31:16];
    endfunction

    function bf16_t value_scale(int token);
      return scales[token][47:32];
    endfunction

    function bf16_t value_zero(int token);
      return scales[token][63:48];
    endfunction
  endclass

  // quantized query group

  class attn_query;
    int code [HEADS][DIMS];
    int exponent [HEADS];
    int code_sum [HEADS];

    function new(logic [255:0] beats [QUERY_BEATS]);
      bf16_t element;
      int places;
      int magnitude;

      for (int h = 0; h < HEADS; h++) begin
        exponent[h] = 0;
        for (int d = 0; d < DIMS; d++)
          if (exponent_field(query_element(beats, h, d)) > exponent[h])
            exponent[h] = exponent_field(query_element(beats, h, d));

        code_sum[h] = 0;
        for (int d = 0; d < DIMS; d++) begin
          element = query_element(beats, h, d);
          magnitude = 0;
          if (element[14:7] != 0) begin
            places = exponent[h] - int'(element[14:7]) + 1;
            if (places <= 9)
              magnitude = ((128 + int'(element[6:0])) + (1 << (places - 1))) >> places;
            if (magnitude > 127)
              magnitude = 127;
          end
          code[h][d] = element[15] ? -magnitude : magnitude;
          code_sum[h] += code[h][d];
        end
      end
    endfunction

    static function bf16_t query_element(logic [255:0] beats [QUERY_BEATS], int h, int d);
      return beats[8*h + d/16][16*(d%16) +: 16];
    endfunction
  endclass

  // score of token t for head h

  function automatic fp32_t score(attn_query query, int h, attn_tile tile, int t);
    longint dot;
    longint outlier_dot;
    longint outlier_sum;
    longint combined;
    fp32_t products [4];
    fp32_t outlier_term;
    logic [23:0] entry;
    int channel;

    dot = 0;
    for (int d = 0; d < DIMS; d++)
      dot += longint'(query.code[h][d]) * longint'(tile.key[t][d]);

    outlier_dot = 0;
    outlier_sum = 0;
    for (int i = 0; i < 4; i++) begin
      entry = tile.outliers[t][24*i +: 24];
      products[i] = 32'd0;
      if (entry[23]) begin
        channel = int'(entry[22:16]);
        outlier_dot += longint'(query.code[h][channel]) * longint'(tile.key[t][channel]);
        outlier_sum += longint'(query.code[h][channel]);
        products[i] = fmul(i2f(longint'(query.code[h][channel])), bf16(entry[15:0]));
      end
    end
    outlier_term = fadd(fadd(products[0], products[1]), fadd(products[2], products[3]));

    combined = 256 * (dot - outlier_dot) - longint'(zfix(tile.key_zero(t))) * (longint'(query.code_sum[h]) - outlier_sum);
    return ldexp(fadd(fmul(bf16(tile.key_scale(t)), ldexp(i2f(combined), -8)), outlier_term), query.exponent[h] - 133);
  endfunction

  // online softmax state of one partition

  class attn_partition;
    bit valid [HEADS];
    fp32_t maximum [HEADS];
    fp32_t sum [HEADS];
    fp32_t out [HEADS][DIMS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int h = 0; h < HEADS; h++) begin
        valid[h] = 0;
        maximum[h] = 32'd0;
        sum[h] = 32'd0;
        for (int d = 0; d < DIMS; d++)
          out[h][d] = 32'd0;
      end
    endfunction

    function void run_tile(attn_query query, attn_tile tile, int count);
      fp32_t scores [TOKENS];
      fp32_t tile_max;
      fp32_t new_max;
      fp32_t rescale;
      fp32_t term;
      fp32_t sum_term;
      int value_exponent;
      bf16_t token_scale;
      int token_exponent;
      int places;
      longint weight_base;
      longint weight;
      longint lane [DIMS];
      longint zero_sum;
      longint weight_sum;

      if (count == 0)
        return;

      value_exponent = 0;
      for (int t = 0; t < TOKENS; t++)
        if (exponent_field(tile.value_scale(t)) > value_exponent)
          value_exponent = exponent_field(tile.value_scale(t));

      for (int h = 0; h < HEADS; h++) begin
        for (int t = 0; t < count; t++)
          scores[t] = score(query, h, tile, t);

        // tile maximum and rescale
        tile_max = scores[0];
        for (int t = 1; t < count; t++)
          tile_max = fmax(tile_max, scores[t]);
        new_max = valid[h] ? fmax(maximum[h], tile_max) : tile_max;
        rescale = valid[h] ? ldexp(i2f(longint'(exp2fix(fsub(maximum[h], new_max)))), -16) : 32'd0;

        // weights and lane sums
        for (int d = 0; d < DIMS; d++)
          lane[d] = 0;
        zero_sum = 0;
        weight_sum = 0;
        for (int t = 0; t < count; t++) begin
          weight_base = longint'(exp2fix(fsub(scores[t], new_max)));
          token_scale = tile.value_scale(t);
          token_exponent = exponent_field(token_scale);
          weight = 0;
          if (token_exponent != 0) begin
            places = 15 + value_exponent - token_exponent;
            if (places <= 40)
              weight = (weight_base * (128 + longint'(token_scale[6:0])) + (longint'(1) << (places - 1))) >> places;
          end
          for (int d = 0; d < DIMS; d++)
            lane[d] += weight * longint'(tile.value[t][d]);
          zero_sum += weight * longint'(zfix(tile.value_zero(t)));
          weight_sum += weight_base;
        end

        // fold into the running output
        sum_term = ldexp(i2f(weight_sum), -16);
        for (int d = 0; d < DIMS; d++) begin
          term = ldexp(i2f(256 * lane[d] - zero_sum), value_exponent - 143);
          out[h][d] = valid[h] ? fadd(fmul(out[h][d], rescale), term) : term;
        end
        sum[h] = valid[h] ? fadd(fmul(sum[h], rescale), sum_term) : sum_term;
        maximum[h] = new_max;
        valid[h] = 1;
      end
    endfunction
  endclass

  // one decode step: query group, tiles and the 64 result beats

  class attn_step;
    int length;
    logic [255:0] query [QUERY_BEATS];
    attn_tile tiles [$];
    logic [255:0] result [QUERY_BEATS];
    real reference [HEADS][DIMS];

    function int tile_count();
      return (length + TOKENS - 1) / TOKENS;
    endfunction

    function int token_count(int j);
      return length - TOKENS*j < TOKENS ? length - TOKENS*j : TOKENS;
    endfunction

    function void compute();
      attn_query quantized;
      attn_partition parts [PARTS];
      fp32_t merged_max;
      fp32_t merged_sum;
      fp32_t reciprocal;
      fp32_t scale [PARTS];
      fp32_t factor [PARTS];
      fp32_t partial [PARTS];
      bit first;

      quantized = new(query);
      for (int i = 0; i < PARTS; i++)
        parts[i] = new();
      for (int j = 0; j < tile_count(); j++)
        parts[j % PARTS].run_tile(quantized, tiles[j], token_count(j));

      // combine
      for (int h = 0; h < HEADS; h++) begin
        first = 1;
        merged_max = 32'd0;
        for (int i = 0; i < PARTS; i++)
          if (parts[i].valid[h]) begin
            merged_max = first ? parts[i].maximum[h] : fmax(merged_max, parts[i].maximum[h]);
            first = 0;
          end

        merged_sum = 32'd0;
        for (int i = 0; i < PARTS; i++) begin
          scale[i] = 32'd0;
          if (parts[i].valid[h]) begin
            scale[i] = ldexp(i2f(longint'(exp2fix(fsub(parts[i].maximum[h], merged_max)))), -16);
            merged_sum = fadd(merged_sum, fmul(parts[i].sum[h], scale[i]));
          end
        end
        reciprocal = frcp(merged_sum);
        for (int i = 0; i < PARTS; i++)
          factor[i] = parts[i].valid[h] ? fmul(scale[i], reciprocal) : 32'd0;

        for (int d = 0; d < DIMS; d++) begin
          for (int i = 0; i < PARTS; i++)
            partial[i] = parts[i].valid[h] ? fmul(parts[i].out[h][d], factor[i]) : 32'd0;
          result[8*h + d/16][16*(d%16) +: 16] = rne16(fadd(fadd(fadd(partial[0], partial[1]), partial[2]), partial[3]));
        end
      end
    endfunction

    // float64 attention on the dequantized cache, softmax in base 2
    function void compute_reference();
      real query_value [DIMS];
      real key_value [DIMS];
      real scores [$];
      real best;
      real weight;
      real total;
      real accumulated [DIMS];
      attn_tile tile;
      logic [23:0] entry;
      int channel;
      real key_scale;
      real key_zero;
      real value_scale;
      real value_zero;
      real dot;
      int n;

      for (int h = 0; h < HEADS; h++) begin
        for (int d = 0; d < DIMS; d++)
          query_value[d] = bf16_real(attn_query::query_element(query, h, d));

        scores.delete();
        for (int j = 0; j < tile_count(); j++) begin
          tile = tiles[j];
          for (int t = 0; t < token_count(j); t++) begin
            key_scale = bf16_real(tile.key_scale(t));
            key_zero = bf16_real(tile.key_zero(t));
            for (int d = 0; d < DIMS; d++)
              key_value[d] = key_scale * (real'(tile.key[t][d]) - key_zero);
            for (int i = 0; i < 4; i++) begin
              entry = tile.outliers[t][24*i +: 24];
              channel = int'(entry[22:16]);
              if (entry[23])
                key_value[channel] += bf16_real(entry[15:0]) - key_scale * (real'(tile.key[t][channel]) - key_zero);
            end
            dot = 0.0;
            for (int d = 0; d < DIMS; d++)
              dot += query_value[d] * key_value[d];
            scores.push_back(dot);
          end
        end

        best = scores[0];
        foreach (scores[i])
          if (scores[i] > best)
            best = scores[i];

        total = 0.0;
        for (int d = 0; d < DIMS; d++)
          accumulated[d] = 0.0;
        n = 0;
        for (int j = 0; j < tile_count(); j++) begin
          tile = tiles[j];
          for (int t = 0; t < token_count(j); t++) begin
            weight = $pow(2.0, scores[n] - best);
            n++;
            value_scale = bf16_real(tile.value_scale(t));
            value_zero = bf16_real(tile.value_zero(t));
            total += weight;
            for (int d = 0; d < DIMS; d++)
              accumulated[d] += weight * value_scale * (real'(tile.value[t][d]) - value_zero);
          end
        end
        for (int d = 0; d < DIMS; d++)
          reference[h][d] = accumulated[d] / total;
      end
    endfunction

    // largest error against the reference, as a fraction of the head's largest output
    function real worst_error(output int worst_head);
      real largest;
      real error;
      real worst;

      worst = 0.0;
      worst_head = 0;
      for (int h = 0; h < HEADS; h++) begin
        largest = 0.0;
        for (int d = 0; d < DIMS; d++)
          if ((reference[h][d] < 0 ? -reference[h][d] : reference[h][d]) > largest)
            largest = reference[h][d] < 0 ? -reference[h][d] : reference[h][d];
        for (int d = 0; d < DIMS; d++) begin
          error = bf16_real(result[8*h + d/16][16*(d%16) +: 16]) - reference[h][d];
          error = (error < 0 ? -error : error) / (largest > 0.0 ? largest : 1.0);
          if (error > worst) begin
            worst = error;
            worst_head = h;
          end
        end
      end
      return worst;
    endfunction
  endclass

endpackage
