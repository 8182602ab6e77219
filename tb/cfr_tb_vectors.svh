// reference vectors under tests/cases, shared by the top and slice testbenches

localparam int BEAT_LINES = 1 << 17;
localparam int SAMPLE_LINES = 1 << 18;
localparam int MAX_CASES = 12;
localparam int MAX_SYMBOLS = 512;
localparam int META_WORDS = 16;

localparam int TICK_STEP = 192;
localparam int TICK_MODULUS = 3125;

logic [63:0] beat_memory [BEAT_LINES];
logic [31:0] sample_memory [SAMPLE_LINES];
logic [31:0] twiddle_memory [256];
logic [31:0] meta_memory [MAX_CASES * META_WORDS];

int case_count = 0;
int case_beat_base [MAX_CASES];
int case_sample_base [MAX_CASES];
int beat_fill = 0;
int sample_fill = 0;

int symbol_count = 0;
int symbol_beat_line [MAX_SYMBOLS];
int symbol_sample_line [MAX_SYMBOLS];

int error_count = 0;
int error_limit = 20;

function automatic void fail(string message);
  error_count++;
  if (error_count <= error_limit) begin
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  end
endfunction

function automatic logic [31:0] case_word(int index, int word);
  return meta_memory[index * META_WORDS + word];
endfunction

function automatic int case_symbols(int index);
  return int'(case_word(index, 0));
endfunction

function automatic int case_antennas(int index);
  return int'(case_word(index, 1));
endfunction

function automatic bit file_exists(string path);
  int handle;
  handle = $fopen(path, "r");
  if (handle == 0) begin
    return 0;
  end
  $fclose(handle);
  return 1;
endfunction

// meta, beats, samples and twiddles of one case; the index is returned
task automatic load_case(input string name, output int index);
  string folder;
  logic [31:0] words [META_WORDS];
  int beats;
  int samples;

  folder = {"tests/cases/", name, "/"};
  index = case_count;
  foreach (words[i]) begin
    words[i] = 0;
  end
  if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "beats.hex"})
      || !file_exists({folder, "samples.hex"}) || !file_exists({folder, "twiddle.hex"})) begin
    fail($sformatf("case %s is missing from tests/cases", name));
    return;
  end
  if (case_count == MAX_CASES) begin
    fail("too many cases in one run");
    return;
  end

  $readmemh({folder, "meta.hex"}, words);
  beats = int'(words[0]) * int'(words[1]) * 1024;
  samples = int'(words[0]) * int'(words[1]) * 2048;
  if (beats == 0 || beat_fill + beats > BEAT_LINES || sample_fill + samples > SAMPLE_LINES) begin
    fail($sformatf("case %s: %0d symbols of %0d antennas do not fit the bench", name, words[0], words[1]));
    return;
  end
  if (int'(words[9]) != cfr_pkg::BUTTERFLY_WIDTH) begin
    fail($sformatf("case %s was made for a butterfly width of %0d, the design has %0d",
                   name, words[9], cfr_pkg::BUTTERFLY_WIDTH));
  end
  foreach (words[i]) begin
    meta_memory[index * META_WORDS + i] = words[i];
  end

  // a sentinel in the last line shows a short file
  beat_memory[beat_fill + beats - 1] = 64'h5a5a_0123_4567_a5a5;
  sample_memory[sample_fill + samples - 1] = 32'h5a5a_a5a5;
  $readmemh({folder, "beats.hex"}, beat_memory, beat_fill, beat_fill + beats - 1);
  $readmemh({folder, "samples.hex"}, sample_memory, sample_fill, sample_fill + samples - 1);
  if (beat_memory[beat_fill + beats - 1] === 64'h5a5a_0123_4567_a5a5
      || sample_memory[sample_fill + samples - 1] === 32'h5a5a_a5a5) begin
    fail($sformatf("case %s: beats or samples are shorter than its meta says", name));
  end
  if (case_count == 0) begin
    $readmemh({folder, "twiddle.hex"}, twiddle_memory);
  end

  case_beat_base[index] = beat_fill;
  case_sample_base[index] = sample_fill;
  beat_fill += beats;
  sample_fill += samples;
  case_count++;
endtask

// symbol s of antenna a in a case, as one entry of the symbol table
function automatic int define_symbol(int index, int symbol, int antenna);
  int line;
  line = symbol * case_antennas(index) + antenna;
  symbol_beat_line[symbol_count] = case_beat_base[index] + line * 1024;
  symbol_sample_line[symbol_count] = case_sample_base[index] + line * 2048;
  symbol_count++;
  return symbol_count - 1;
endfunction

// sample n of a playout with a prefix of the given length; symbol -1 plays zeros
function automatic logic [31:0] playout_sample(int symbol, int position, int prefix);
  if (symbol < 0) begin
    return 32'h0;
  end
  if (position < prefix) begin
    return sample_memory[symbol_sample_line[symbol] + 2048 - prefix + position];
  end
  return sample_memory[symbol_sample_line[symbol] + position - prefix];
endfunction
