// Nile-IDM reference model for the testbench

package nile_ref_pkg;

  localparam int POINTS = 256;
  localparam int PIXELS = 64;
  localparam int CHANNELS = 4;
  localparam int BINS = 128;
  localparam int WIDTH_MIN = 16;
  localparam int WIDTH_MAX = 20;

  typedef logic [31:0] coef_table_t [CHANNELS][POINTS];
  typedef logic [63:0] bin_table_t [CHANNELS][BINS];

  int twiddle_cos [3][POINTS / 4][4];
  int twiddle_sin [3][POINTS / 4][4];
  bit twiddle_ready = 0;

  // Loop bounds held in variables, so that the simulator does not unroll the FFT
  int fft_stages = 4;
  int radix = 4;
  int channel_count = CHANNELS;

  function automatic int bitrev8(input int i);
    int r;
    r = 0;
    for (int b = 0; b < 8; b++) begin
      r = r | (((i >> b) & 1) << (7 - b));
    end
    return r;
  endfunction

  function automatic longint sat(input longint v, input int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (v > high) begin
      return high;
    end
    if (v < low) begin
      return low;
    end
    return v;
  endfunction

  function automatic longint rnd(input longint v, input int width);
    return sat((v + 1) >>> 1, width);
  endfunction

  // Fill the twiddle tables
  function automatic void init_twiddles();
    int order [4];
    real pi;
    real theta;
    int size;
    order = '{0, 2, 1, 3};
    pi = 3.14159265358979323846;
    for (int p = 0; p < 3; p++) begin
      size = POINTS >> (2 * p);
      for (int r = 0; r < size / 4; r++) begin
        for (int q = 0; q < 4; q++) begin
          theta = 2.0 * pi * r * order[q] / size;
          twiddle_cos[p][r][q] = $rtoi($floor($cos(theta) * 16384.0 + 0.5));
          twiddle_sin[p][r][q] = $rtoi($floor(-$sin(theta) * 16384.0 + 0.5));
        end
      end
    end
    twiddle_ready = 1;
  endfunction

  function automatic longint window(input int sample, input logic [31:0] coef, input int width);
    longint product;
    product = longint'(sample) * longint'({14'd0, coef[17:0]});
    return (product + (longint'(1) <<< (29 - width))) >>> (30 - width);
  endfunction

  // Model inputs and outputs
  int          line_samples [CHANNELS][POINTS];
  logic [31:0] line_coefs [CHANNELS][POINTS];
  logic [63:0] line_bins [CHANNELS][BINS];
  logic [63:0] line_pixels [PIXELS];
  longint      power [CHANNELS][POINTS];

  // Radix-2^2 DIF FFT of one channel's period into power per output position
  function automatic void channel_power(input int channel, input int width);
    longint re [POINTS];
    longint im [POINTS];
    longint ar;
    longint ai;
    longint br;
    longint bi;
    longint t;
    int size;
    int half;
    int quarter;
    int a;
    int b;
    int j;
    if (!twiddle_ready) begin
      init_twiddles();
    end

    for (int n = 0; n < POINTS; n++) begin
      re[n] = window(line_samples[channel][n], line_coefs[channel][n], width);
      im[n] = 0;
    end

    for (int p = 0; p < fft_stages; p++) begin
      size = POINTS >> (2 * p);
      half = size / 2;
      quarter = size / 4;
      for (int base = 0; base < POINTS; base += size) begin
        // butterfly I
        for (int k = 0; k < half; k++) begin
          a = base + k;
          b = a + half;
          ar = re[a];
          ai = im[a];
          br = re[b];
          bi = im[b];
          re[a] = rnd(ar + br, width);
          im[a] = rnd(ai + bi, width);
          re[b] = rnd(ar - br, width);
          im[b] = rnd(ai - bi, width);
        end

        // butterfly II, -j on the second half
        for (int h = 0; h < radix / 2; h++) begin
          for (int k = 0; k < quarter; k++) begin
            a = base + h * half + k;
            b = a + quarter;
            ar = re[a];
            ai = im[a];
            br = re[b];
            bi = im[b];
            if (h == 1) begin
              t = br;
              br = bi;
              bi = -t;
            end
            re[a] = rnd(ar + br, width);
            im[a] = rnd(ai + bi, width);
            re[b] = rnd(ar - br, width);
            im[b] = rnd(ai - bi, width);
          end
        end

        // twiddle
        if (p < 3) begin
          for (int q = 0; q < radix; q++) begin
            for (int r = 0; r < quarter; r++) begin
              j = base + q * quarter + r;
              ar = re[j];
              ai = im[j];
              re[j] = sat((ar * twiddle_cos[p][r][q] - ai * twiddle_sin[p][r][q] + 8192) >>> 14, width);
              im[j] = sat((ar * twiddle_sin[p][r][q] + ai * twiddle_cos[p][r][q] + 8192) >>> 14, width);
            end
          end
        end
      end
    end

    for (int i = 0; i < POINTS; i++) begin
      power[channel][i] = re[i] * re[i] + im[i] * im[i];
    end
  endfunction

  function automatic logic [15:0] pixel_value(input longint bin_power, input logic [63:0] word);
    longint q;
    longint m;
    q = bin_power >> word[11:7];
    if (q > 64'hFFFFF) begin
      q = 64'hFFFFF;
    end
    m = (q * longint'(word[27:12])) >> 8;
    m = m - longint'(word[43:28]);
    if (m < 0) begin
      return 16'd0;
    end
    if (m > 65535) begin
      return 16'hFFFF;
    end
    return m[15:0];
  endfunction

  // One line from four channels. Channel 0 decides where a pixel goes, and a
  // channel whose own bin is not valid gives 0 in its lane.
  function automatic void line(input int width);
    int k;
    int p;
    for (int c = 0; c < channel_count; c++) begin
      channel_power(c, width);
    end

    for (int i = 0; i < PIXELS; i++) begin
      line_pixels[i] = '0;
    end
    for (int i = 0; i < POINTS; i += 2) begin
      k = bitrev8(i);
      if (line_bins[0][k][0]) begin
        p = int'(line_bins[0][k][6:1]);
        for (int c = 0; c < channel_count; c++) begin
          line_pixels[p][16 * c +: 16] = line_bins[c][k][0] ? pixel_value(power[c][i], line_bins[c][k]) : 16'd0;
        end
      end
    end
  endfunction

  // True when a channel disagrees with channel 0 on a valid bit or a valid pixel index
  function automatic bit tables_mismatch(input bin_table_t bin_words);
    for (int k = 0; k < BINS; k++) begin
      for (int c = 1; c < CHANNELS; c++) begin
        if (bin_words[c][k][0] != bin_words[0][k][0]) begin
          return 1;
        end
        if (bin_words[0][k][0] && bin_words[c][k][6:1] != bin_words[0][k][6:1]) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

endpackage
