package observable_model_pkg;

  typedef struct {
    logic [23:0] kc1;
    logic [23:0] kc2;
    logic [23:0] kl1;
    logic [23:0] kl2;
    logic [23:0] alpha;
    logic [23:0] beta;
    logic [31:0] ifc1;
    logic [31:0] ifc2;
    logic [23:0] word_tu;
    logic [23:0] fit_r[3];
    logic [5:0]  fit_shift[3];
    int          track_seconds;
    int          hatch_shift;
  } observable_settings_t;

  // the five dump words that a pass reads of one channel
  typedef struct {
    logic [47:0] code1;
    logic [47:0] carrier1;
    logic [47:0] code2;
    logic [47:0] carrier2;
    logic [47:0] model_range;
  } observable_input_t;

  function automatic logic signed [63:0] mul(logic signed [63:0] a, logic signed [24:0] b, int k);
    logic signed [127:0] product;
    product = 128'(a) * 128'(b);
    product = product >>> k;
    return product[63:0];
  endfunction

  function automatic logic signed [24:0] signed25(logic [23:0] field);
    return {field[23], field};
  endfunction

  function automatic logic signed [24:0] unsigned25(logic [23:0] field);
    return {1'b0, field};
  endfunction

  function automatic logic signed [31:0] sat32(logic signed [63:0] value);
    if (value > 64'sd2147483647)
      return 32'sh7fffffff;
    if (value < -64'sd2147483648)
      return 32'sh80000000;
    return value[31:0];
  endfunction

  // the range is modelled modulo 2^48 tu, so the difference is limited from its low 48 bits as a signed value
  function automatic logic signed [31:0] residual_of(logic signed [63:0] smoothed, logic [47:0] model_range,
                                                     logic signed [63:0] tag);
    logic [63:0] difference;
    difference = smoothed - $signed({16'd0, model_range}) - tag;
    return sat32({{16{difference[47]}}, difference[47:0]});
  endfunction

  function automatic int floor_log2(int value);
    int result;
    result = 0;
    while (value > 1) begin
      value = value >> 1;
      result++;
    end
    return result;
  endfunction

  class observable_model;
    int channels;
    logic [63:0] memory[64];
    int track_second;

    function new(int channels);
      this.channels = channels;
      track_second = 0;
      foreach (memory[i])
        memory[i] = 0;
    endfunction

    // one pass at a second mark; tag_offset is the published tag's offset
    function void pass(observable_settings_t settings, observable_input_t inputs[], bit tag_valid,
                       logic [26:0] tag_offset, output bit track_finished);
      int t;
      int m;
      logic signed [63:0] u;
      logic signed [63:0] q;
      t = track_second;
      m = settings.track_seconds;
      u = 2 * t - (m - 1);
      q = 3 * u * u - (64'(m) * m - 1);

      for (int n = 0; n < channels; n++) begin
        logic signed [63:0] code1;
        logic signed [63:0] code2;
        logic [31:0] y1;
        logic [31:0] y2;
        logic signed [31:0] d1;
        logic signed [31:0] d2;
        logic signed [63:0] dtu1;
        logic signed [63:0] dtu2;
        logic signed [63:0] code_if;
        logic signed [63:0] step;
        logic signed [63:0] smoothed;
        logic signed [63:0] predicted;
        logic signed [63:0] tag;
        logic signed [63:0] tag_words;
        logic signed [31:0] residual;
        logic signed [63:0] sums[3];
        int k;

        code1 = mul(64'(inputs[n].code1), unsigned25(settings.kc1), 12);
        code2 = mul(64'(inputs[n].code2), unsigned25(settings.kc2), 11);

        y1 = inputs[n].carrier1[42:11];
        y2 = inputs[n].carrier2[42:11];
        d1 = y1 - memory[6 * n][31:0] - settings.ifc1;
        d2 = y2 - memory[6 * n][63:32] - settings.ifc2;
        dtu1 = mul(64'(d1), signed25(settings.kl1), 12);
        dtu2 = mul(64'(d2), signed25(settings.kl2), 12);
        memory[6 * n] = {y2, y1};

        code_if = mul(code1, signed25(settings.alpha), 16) + mul(code2, signed25(settings.beta), 16);
        step = mul(dtu1, signed25(settings.alpha), 16) + mul(dtu2, signed25(settings.beta), 16);

        if (t == 0) begin
          smoothed = code_if;
        end else begin
          k = floor_log2(t + 1);
          if (k > settings.hatch_shift)
            k = settings.hatch_shift;
          predicted = $signed(memory[6 * n + 1]) + step;
          smoothed = predicted + ((code_if - predicted) >>> k);
        end
        memory[6 * n + 1] = smoothed;

        tag_words = tag_valid ? 64'($signed(tag_offset)) : 64'sd0;
        tag = mul(tag_words, unsigned25(settings.word_tu), 0);
        residual = residual_of(smoothed, inputs[n].model_range, tag);
        memory[6 * n + 2] = {16'(t), 15'd0, tag_valid, residual};

        if (t == 0) begin
          sums = '{0, 0, 0};
        end else begin
          sums[0] = memory[6 * n + 3];
          sums[1] = memory[6 * n + 4];
          sums[2] = memory[6 * n + 5];
        end
        sums[0] = sums[0] + 64'(residual);
        sums[1] = sums[1] + mul(64'(residual), 25'(u), 0);
        sums[2] = sums[2] + mul(64'(residual), 25'(q), 0);
        if (t == m - 1) begin
          for (int i = 0; i < 3; i++)
            sums[i] = mul(sums[i], unsigned25(settings.fit_r[i]), settings.fit_shift[i]);
        end
        memory[6 * n + 3] = sums[0];
        memory[6 * n + 4] = sums[1];
        memory[6 * n + 5] = sums[2];
      end

      track_finished = (t == m - 1);
      track_second = (t == m - 1) ? 0 : t + 1;
    endfunction
  endclass

endpackage
