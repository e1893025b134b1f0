// -----------------------------------------------------------------------------
// stimulus_pkg.sv -- random source, channels and dechirped symbols
// -----------------------------------------------------------------------------

package saida_pdet_stimulus_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PI = 3.14159265358979323846;

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------

  // A generator of its own keeps the traffic equal in every simulator for one seed.
  class random_source;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // Inclusive range
    function int range(int low, int high);
      longint unsigned span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function bit chance(real probability);
      return uniform() < probability;
    endfunction

    function real gauss();
      real sum = 0.0;
      repeat (6)
        sum += uniform();
      return (sum - 3.0) * 1.41421356;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Channels and tones
  // ---------------------------------------------------------------------------

  typedef struct {
    real amplitude;
    real gain  [8];
    real phase [8];
  } channel_t;

  typedef struct {
    real      position;
    real      phase;
    channel_t channel;
  } tone_t;

  // A packet: a preamble of upchirps at one bin, then data symbols at other bins
  typedef struct {
    int       start;
    int       preamble;
    int       data;
    real      position;
    real      phase_step;
    int       blink;
    bit       twin;
    channel_t channel;
  } packet_t;

  function automatic channel_t make_channel(random_source random, real amplitude);
    channel_t c;
    c.amplitude = amplitude;
    foreach (c.gain[a]) begin
      c.gain[a] = 0.5 + random.uniform();
      c.phase[a] = 2.0 * PI * random.uniform();
    end
    return c;
  endfunction

  function automatic int quantize(real value);
    int result = $rtoi(value + ((value < 0.0) ? -0.5 : 0.5));
    if (result > 511)
      result = 511;
    if (result < -512)
      result = -512;
    return result;
  endfunction

  // Dechirped symbol of 2^k bins: tones with the leakage of a fractional bin, plus noise
  function automatic void make_symbol(input random_source random, input int bits, input tone_t tones [$],
                                      input real noise, output bit [159:0] samples []);
    int  length = 1 << bits;
    real re [];
    real im [];
    re = new[length * 8];
    im = new[length * 8];
    foreach (re[i]) begin
      re[i] = noise * random.gauss();
      im[i] = noise * random.gauss();
    end
    foreach (tones[n]) begin
      real position = tones[n].position;
      bit  whole = (position == $floor(position));
      for (int j = 0; j < length; j++) begin
        real delta = position - j;
        real magnitude;
        real angle;
        if (whole) begin
          if (int'(position) % length != j)
            continue;
          magnitude = 1.0;
          angle = 0.0;
        end else begin
          magnitude = $sin(PI * delta) / (length * $sin(PI * delta / length));
          angle = PI * delta * (length - 1) / length;
        end
        for (int a = 0; a < 8; a++) begin
          real gain = tones[n].channel.amplitude * tones[n].channel.gain[a] * magnitude;
          real theta = angle + tones[n].channel.phase[a] + tones[n].phase;
          re[j * 8 + a] += gain * $cos(theta);
          im[j * 8 + a] += gain * $sin(theta);
        end
      end
    end
    samples = new[length];
    for (int j = 0; j < length; j++)
      for (int a = 0; a < 8; a++) begin
        samples[j][20 * a + 10 +: 10] = 10'(quantize(re[j * 8 + a]));
        samples[j][20 * a +: 10] = 10'(quantize(im[j * 8 + a]));
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Packet words
  // ---------------------------------------------------------------------------

  function automatic bit [63:0] stream_write_word(int entry, longint floor, int t_acq, int t_trk,
                                                  int p_confirm, int length, bit enable);
    bit [63:0] word = '0;
    word[63:60] = 4'd1;
    word[59:54] = 6'(entry);
    word[53:30] = 24'(floor);
    word[29:22] = 8'(t_acq);
    word[21:14] = 8'(t_trk);
    word[13:10] = 4'(p_confirm);
    word[9:6]   = 4'(length);
    word[5]     = enable;
    return word;
  endfunction

  function automatic bit [63:0] clear_word(int first, int last);
    bit [63:0] word = '0;
    word[63:60] = 4'd2;
    word[59:48] = 12'(first);
    word[47:36] = 12'(last);
    return word;
  endfunction

  function automatic bit [63:0] status_word();
    bit [63:0] word = '0;
    word[63:60] = 4'd3;
    return word;
  endfunction

endpackage
