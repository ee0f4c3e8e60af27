#include <pthread.h>
#include <stdatomic.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>

#define BLOCK 8
#define MAX_THREADS 8
#define SLOTS 4
#define THRESHOLD_LIMIT 4096   // a 12-bit threshold, zero-extended

#define LANE_PREFIX "g_lane[0].u_lane."

typedef uint64_t word;
typedef word block __attribute__((vector_size(BLOCK * sizeof(word))));
typedef uint16_t lanes __attribute__((vector_size(16)));

static const word lane_pattern[6] = {
  0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
  0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull,
};

static void fail(const char *format, const char *detail)
{
  fprintf(stderr, "booth_exhaustive: ");
  fprintf(stderr, format, detail);
  fprintf(stderr, "\n");
  exit(2);
}

// AIGER READER
struct aig {
  const char *path;
  unsigned variables, inputs, outputs, ands;
  unsigned *input_literal;
  unsigned *output_literal;
  unsigned *left, *right;     // per variable, AND gates only
  char *kind;                 // per variable: 'c', 'i' or 'a'
  int *input_position;        // per variable
  char **input_name, **output_name;
};

static unsigned read_literal(FILE *file, const struct aig *g)
{
  unsigned literal;
  if (fscanf(file, "%u", &literal) != 1 || (literal >> 1) > g->variables)
    fail("%s: bad literal", g->path);
  return literal;
}

static void read_aig(struct aig *g, const char *path)
{
  FILE *file = fopen(path, "r");
  unsigned latches;
  g->path = path;
  if (!file)
    fail("cannot open %s", path);
  if (fscanf(file, "aag %u %u %u %u %u", &g->variables, &g->inputs, &latches, &g->outputs, &g->ands) != 5)
    fail("%s: not an ASCII AIGER file", path);
  if (latches != 0)
    fail("%s: has latches, the cone must be combinational", path);
  if (g->inputs + g->ands > g->variables)
    fail("%s: header counts do not add up", path);

  g->input_literal = calloc(g->inputs, sizeof(unsigned));
  g->output_literal = calloc(g->outputs, sizeof(unsigned));
  g->left = calloc(g->variables + 1, sizeof(unsigned));
  g->right = calloc(g->variables + 1, sizeof(unsigned));
  g->kind = calloc(g->variables + 1, 1);
  g->input_position = calloc(g->variables + 1, sizeof(int));
  g->input_name = calloc(g->inputs, sizeof(char *));
  g->output_name = calloc(g->outputs, sizeof(char *));
  g->kind[0] = 'c';

  for (unsigned i = 0; i < g->inputs; i++) {
    unsigned literal = read_literal(file, g);
    if ((literal & 1) || literal == 0 || g->kind[literal >> 1])
      fail("%s: bad input literal", path);
    g->input_literal[i] = literal;
    g->kind[literal >> 1] = 'i';
    g->input_position[literal >> 1] = (int)i;
  }
  for (unsigned i = 0; i < g->outputs; i++)
    g->output_literal[i] = read_literal(file, g);
  for (unsigned i = 0; i < g->ands; i++) {
    unsigned literal = read_literal(file, g);
    if ((literal & 1) || literal == 0 || g->kind[literal >> 1])
      fail("%s: bad AND literal", path);
    g->kind[literal >> 1] = 'a';
    g->left[literal >> 1] = read_literal(file, g);
    g->right[literal >> 1] = read_literal(file, g);
  }

  // SYMBOLS
  char line[4096];
  while (fgets(line, sizeof line, file)) {
    char type;
    unsigned position;
    char name[4000];
    if (line[0] == 'c')
      break;
    if (line[0] == '\n')
      continue;
    if (sscanf(line, "%c%u %3999s", &type, &position, name) != 3)
      fail("%s: unparsed symbol line", path);
    if (type == 'i' && position < g->inputs)
      g->input_name[position] = strdup(name);
    else if (type == 'o' && position < g->outputs)
      g->output_name[position] = strdup(name);
    else
      fail("%s: symbol out of range", path);
  }
  fclose(file);
}

// Finds the bits of one bus by name, "base[index]" or "base" for one bit
static void find_bus(const struct aig *g, int output, const char *base, unsigned width, unsigned *literal)
{
  unsigned count = output ? g->outputs : g->inputs;
  char **names = output ? g->output_name : g->input_name;
  size_t length = strlen(base);
  uint64_t found = 0;
  char message[512];

  for (unsigned i = 0; i < count; i++) {
    const char *name = names[i];
    unsigned index = 0;
    if (!name || strncmp(name, base, length) != 0)
      continue;
    if (name[length] == '[') {
      char *end;
      index = (unsigned)strtoul(name + length + 1, &end, 10);
      if (end[0] != ']' || end[1] != 0)
        continue;
    } else if (name[length] != 0) {
      continue;
    }
    if (index >= width || (found >> index & 1)) {
      snprintf(message, sizeof message, "%s: %s is wider than %u bits", g->path, base, width);
      fail("%s", message);
    }
    found |= (uint64_t)1 << index;
    literal[index] = output ? g->output_literal[i] : g->input_literal[i];
  }
  if (found != (width == 64 ? ~(uint64_t)0 : ((uint64_t)1 << width) - 1)) {
    snprintf(message, sizeof message, "%s: %s does not have %u bits", g->path, base, width);
    fail("%s", message);
  }
}

// CONE
// Slot 0 is the constant, slots 1.. the listed inputs, then the gates in
// topological order. A reference is slot * 2 + inversion.
struct gate {
  unsigned out, left, right;
};

struct cone {
  unsigned slots, gates, outputs;
  struct gate *gate;
  unsigned *output;
};

static void build_cone(struct cone *c, const struct aig *g, const unsigned *input_literal, unsigned inputs,
                       const unsigned *output_literal, unsigned outputs, const char *what)
{
  unsigned *slot = calloc(g->variables + 1, sizeof(unsigned));
  unsigned *stack = malloc(2 * (g->variables + 1) * sizeof(unsigned));
  char *state = calloc(g->variables + 1, 1);
  char message[512];

  c->gate = malloc((g->ands + 1) * sizeof(struct gate));
  c->gates = 0;
  c->slots = inputs + 1;
  for (unsigned i = 0; i < inputs; i++) {
    slot[input_literal[i] >> 1] = i + 1;
    state[input_literal[i] >> 1] = 2;
  }
  state[0] = 2;

  // Depth-first, a gate is placed after both of its fan-ins
  for (unsigned o = 0; o < outputs; o++) {
    unsigned top = 0;
    stack[top++] = output_literal[o] >> 1;
    while (top) {
      unsigned variable = stack[top - 1];
      if (state[variable] == 2) {
        top--;
        continue;
      }
      if (g->kind[variable] != 'a') {
        snprintf(message, sizeof message, "%s: %s depends on input %s outside the listed ones", g->path, what,
                 g->input_name[g->input_position[variable]] ? g->input_name[g->input_position[variable]] : "?");
        fail("%s", message);
      }
      if (state[variable] == 0) {
        state[variable] = 1;
        stack[top++] = g->left[variable] >> 1;
        stack[top++] = g->right[variable] >> 1;
        continue;
      }
      unsigned l = g->left[variable] >> 1, r = g->right[variable] >> 1;
      if (state[l] != 2 || state[r] != 2)
        fail("%s: combinational loop", g->path);
      slot[variable] = c->slots++;
      c->gate[c->gates].out = slot[variable];
      c->gate[c->gates].left = slot[l] * 2 + (g->left[variable] & 1);
      c->gate[c->gates].right = slot[r] * 2 + (g->right[variable] & 1);
      c->gates++;
      state[variable] = 2;
      top--;
    }
  }

  c->outputs = outputs;
  c->output = malloc(outputs * sizeof(unsigned));
  for (unsigned o = 0; o < outputs; o++)
    c->output[o] = slot[output_literal[o] >> 1] * 2 + (output_literal[o] & 1);

  // Every listed input must reach the outputs
  char *used = calloc(c->slots, 1);
  for (unsigned i = 0; i < c->gates; i++) {
    used[c->gate[i].left >> 1] = 1;
    used[c->gate[i].right >> 1] = 1;
  }
  for (unsigned o = 0; o < outputs; o++)
    used[c->output[o] >> 1] = 1;
  for (unsigned i = 0; i < inputs; i++)
    if (!used[i + 1]) {
      snprintf(message, sizeof message, "%s: %s does not depend on input %u of its list", g->path, what, i);
      fail("%s", message);
    }
  free(used);
  free(slot);
  free(stack);
  free(state);
}

static void splat(block *b, word x)
{
  for (int k = 0; k < BLOCK; k++)
    (*b)[k] = x;
}

static void evaluate(const struct cone *c, block *value)
{
  for (unsigned i = 0; i < c->gates; i++) {
    const struct gate *t = &c->gate[i];
    word mask_a = -(word)(t->left & 1);
    word mask_b = -(word)(t->right & 1);
    value[t->out] = (value[t->left >> 1] ^ mask_a) & (value[t->right >> 1] ^ mask_b);
  }
}

static word output_word(const struct cone *c, const block *value, unsigned o, int k)
{
  return value[c->output[o] >> 1][k] ^ -(word)(c->output[o] & 1);
}

// ACCEPTANCE RULE
// The accept cone is evaluated over all of its 27 inputs, and the threshold
// of each uniform is taken as the largest product it accepts. The rule
// (new != old) && signed(product) <= threshold must then hold everywhere.
static int threshold[128];

static void derive_rule(const struct aig *g, int first)
{
  unsigned input[27], output[1];
  struct cone c;
  uint8_t *accept = calloc((size_t)1 << 24, 1);
  block *value;

  find_bus(g, 0, LANE_PREFIX "product_scaled_q.q", 16, input);
  find_bus(g, 0, LANE_PREFIX "product_uniform_q.q", 7, input + 16);
  find_bus(g, 0, LANE_PREFIX "product_new_q.q", 2, input + 23);
  find_bus(g, 0, LANE_PREFIX "product_old_q.q", 2, input + 25);
  find_bus(g, 1, LANE_PREFIX "accept_move_q.d", 1, output);
  build_cone(&c, g, input, 27, output, 1, "the acceptance");
  value = aligned_alloc(sizeof(block), c.slots * sizeof(block));
  splat(&value[0], 0);

  for (unsigned high = 0; high < (1u << 21); high += BLOCK) {
    for (int bit = 0; bit < 6; bit++)
      splat(&value[bit + 1], lane_pattern[bit]);
    for (int bit = 6; bit < 27; bit++)
      for (int k = 0; k < BLOCK; k++)
        value[bit + 1][k] = -(word)((high + k) >> (bit - 6) & 1);
    evaluate(&c, value);
    for (int k = 0; k < BLOCK; k++) {
      word result = output_word(&c, value, 0, k);
      memcpy(accept + (size_t)(high + k) * 8, &result, 8);
    }
  }

  for (unsigned uniform = 0; uniform < 128; uniform++) {
    int limit = -32769;
    for (int product = -32768; product < 32768; product++) {
      unsigned index = (unsigned)(uint16_t)product | uniform << 16 | 1u << 23;
      if (accept[index >> 3] >> (index & 7) & 1)
        limit = product;
    }
    if (limit < 0 || limit >= THRESHOLD_LIMIT)
      fail("%s: a threshold lies outside 0 to 4095", g->path);
    if (!first && threshold[uniform] != limit)
      fail("%s: the two copies have different thresholds", g->path);
    threshold[uniform] = limit;
  }

  for (unsigned index = 0; index < (1u << 27); index++) {
    int product = (int16_t)(index & 0xFFFF);
    unsigned uniform = index >> 16 & 127, species_new = index >> 23 & 3, species_old = index >> 25 & 3;
    int expected = species_new != species_old && product <= threshold[uniform];
    if ((accept[index >> 3] >> (index & 7) & 1) != expected)
      fail("%s: the acceptance does not follow (new != old) && signed(product) <= threshold", g->path);
  }
  free(value);
  free(accept);
}

// PRODUCT CHECK
struct result {
  uint64_t pairs, different, separating_any, separating_rom, reference_faults;
  uint64_t first_item, first_delta;
  int first_gold, first_mutant;
  int found;
};

static struct cone gold_cone, mutant_cone;
static int rom_below[THRESHOLD_LIMIT + 1];     // thresholds of the ROM below x
static atomic_uint next_item;

// Bit l of a byte goes to lane l
static lanes spread[256];

static void unpack(const word *bits, uint16_t *value)
{
  lanes sum[8] = {0};
  for (int bit = 0; bit < 16; bit++)
    for (int byte = 0; byte < 8; byte++)
      sum[byte] |= spread[bits[bit] >> (8 * byte) & 0xFF] << bit;
  memcpy(value, sum, sizeof sum);
}

static void set_inputs(block *value, unsigned slot, unsigned beta, unsigned high)
{
  splat(&value[0], 0);
  for (unsigned field = 0; field < 4; field++) {
    unsigned data = field == slot ? beta : (~beta & 0xFFFF);
    for (int bit = 0; bit < 16; bit++)
      splat(&value[1 + 16 * field + bit], -(word)(data >> bit & 1));
  }
  for (int bit = 0; bit < 2; bit++)
    splat(&value[65 + bit], -(word)(slot >> bit & 1));
  for (int bit = 0; bit < 6; bit++)
    splat(&value[67 + bit], lane_pattern[bit]);
  for (int bit = 6; bit < 16; bit++)
    for (int k = 0; k < BLOCK; k++)
      value[67 + bit][k] = -(word)((high + k) >> (bit - 6) & 1);
}

static void *run(void *argument)
{
  struct result *r = argument;
  block *gold = aligned_alloc(sizeof(block), gold_cone.slots * sizeof(block));
  block *mutant = aligned_alloc(sizeof(block), mutant_cone.slots * sizeof(block));

  for (;;) {
    unsigned item = atomic_fetch_add(&next_item, 1);
    if (item >= SLOTS << 16)
      break;
    unsigned slot = item >> 16, beta = item & 0xFFFF;

    for (unsigned high = 0; high < 1024; high += BLOCK) {
      set_inputs(gold, slot, beta, high);
      set_inputs(mutant, slot, beta, high);
      evaluate(&gold_cone, gold);
      evaluate(&mutant_cone, mutant);

      for (int k = 0; k < BLOCK; k++) {
        word gold_bits[16], mutant_bits[16], different = 0;
        uint16_t gold_value[64], mutant_value[64];
        for (unsigned bit = 0; bit < 16; bit++) {
          gold_bits[bit] = output_word(&gold_cone, gold, bit, k);
          mutant_bits[bit] = output_word(&mutant_cone, mutant, bit, k);
          different |= gold_bits[bit] ^ mutant_bits[bit];
        }
        unpack(gold_bits, gold_value);
        if (different)
          unpack(mutant_bits, mutant_value);
        r->pairs += 64;

        // The real product must be (beta * d) >> 16
        for (int lane = 0; lane < 64; lane++) {
          int delta = (int16_t)((high + k) << 6 | lane);
          int expected = ((int32_t)beta * delta) >> 16;
          r->reference_faults += (int16_t)gold_value[lane] != expected;
        }

        while (different) {
          int lane = __builtin_ctzll(different);
          different &= different - 1;
          int g = (int16_t)gold_value[lane], m = (int16_t)mutant_value[lane];
          int low = g < m ? g : m, top = g < m ? m : g;
          r->different++;
          // A threshold T separates them when low <= T < top
          int any = top >= 1 && low < THRESHOLD_LIMIT;
          int from = low < 0 ? 0 : low, to = top > THRESHOLD_LIMIT ? THRESHOLD_LIMIT : top;
          int rom = from < to && rom_below[to] > rom_below[from];
          r->separating_any += any;
          r->separating_rom += rom;
          uint64_t delta = (uint16_t)((high + k) << 6 | lane);
          if (any && (!r->found || item < r->first_item)) {
            r->found = 1;
            r->first_item = item;
            r->first_delta = delta;
            r->first_gold = g;
            r->first_mutant = m;
          }
        }
      }
    }
  }
  free(gold);
  free(mutant);
  return NULL;
}

int main(int argc, char **argv)
{
  struct aig gold_aig, mutant_aig;
  unsigned input[82], output[16];
  int threads = MAX_THREADS;
  struct timespec start, stop;

  if (argc < 3 || argc > 4) {
    fprintf(stderr, "usage: booth_exhaustive GOLD.aag MUTANT.aag [THREADS]\n");
    return 2;
  }
  if (argc == 4)
    threads = atoi(argv[3]);
  if (threads < 1 || threads > MAX_THREADS)
    fail("%s", "threads must be 1 to 8");
  clock_gettime(CLOCK_MONOTONIC, &start);
  for (int byte = 0; byte < 256; byte++)
    for (int lane = 0; lane < 8; lane++)
      spread[byte][lane] = byte >> lane & 1;

  read_aig(&gold_aig, argv[1]);
  read_aig(&mutant_aig, argv[2]);

  derive_rule(&gold_aig, 1);
  derive_rule(&mutant_aig, 0);
  int distinct = 0, lowest = THRESHOLD_LIMIT, highest = -1;
  for (int x = 0; x < THRESHOLD_LIMIT; x++) {
    int present = 0;
    for (int u = 0; u < 128; u++)
      present |= threshold[u] == x;
    rom_below[x + 1] = rom_below[x] + present;
    distinct += present;
    if (present && x < lowest)
      lowest = x;
    if (present)
      highest = x;
  }
  printf("acceptance (both copies, all 2^27 inputs): (new != old) && signed(product) <= T[uniform]\n");
  printf("ROM thresholds: %d distinct, %d to %d\n", distinct, lowest, highest);

  // INPUTS AND CONES
  struct aig *copy[2] = {&gold_aig, &mutant_aig};
  struct cone *cone[2] = {&gold_cone, &mutant_cone};
  for (int i = 0; i < 2; i++) {
    find_bus(copy[i], 0, "in_beta_data_q.q", 64, input);
    find_bus(copy[i], 0, "energy_slot_q.q", 2, input + 64);
    find_bus(copy[i], 0, LANE_PREFIX "delta_value_q.q", 16, input + 66);
    find_bus(copy[i], 1, LANE_PREFIX "product_scaled_q.d", 16, output);
    build_cone(cone[i], copy[i], input, 82, output, 16, "the product");
  }
  printf("product cone: %u AND gates (real), %u (mutant), 82 inputs each\n", gold_cone.gates, mutant_cone.gates);

  // RUN
  pthread_t thread[MAX_THREADS];
  struct result result[MAX_THREADS];
  memset(result, 0, sizeof result);
  for (int t = 0; t < threads; t++)
    pthread_create(&thread[t], NULL, run, &result[t]);
  struct result total = {0};
  for (int t = 0; t < threads; t++) {
    pthread_join(thread[t], NULL);
    total.pairs += result[t].pairs;
    total.different += result[t].different;
    total.separating_any += result[t].separating_any;
    total.separating_rom += result[t].separating_rom;
    total.reference_faults += result[t].reference_faults;
    if (result[t].found && (!total.found || result[t].first_item < total.first_item)) {
      total.found = 1;
      total.first_item = result[t].first_item;
      total.first_delta = result[t].first_delta;
      total.first_gold = result[t].first_gold;
      total.first_mutant = result[t].first_mutant;
    }
  }
  clock_gettime(CLOCK_MONOTONIC, &stop);

  // REPORT
  printf("pairs (beta, d) over %d slots: %llu\n", SLOTS, (unsigned long long)total.pairs);
  printf("real product against (beta * d) >> 16: %llu faults\n", (unsigned long long)total.reference_faults);
  printf("pairs where the products differ: %llu\n", (unsigned long long)total.different);
  printf("pairs separated by a threshold 0 to 4095: %llu\n", (unsigned long long)total.separating_any);
  printf("pairs separated by a ROM threshold: %llu\n", (unsigned long long)total.separating_rom);
  if (total.found)
    printf("first separated: slot %llu, beta 0x%04llX, d %d, product %d (real) and %d (mutant)\n",
           (unsigned long long)(total.first_item >> 16), (unsigned long long)(total.first_item & 0xFFFF),
           (int16_t)total.first_delta, total.first_gold, total.first_mutant);
  printf("time: %.1f s on %d threads\n",
         (double)(stop.tv_sec - start.tv_sec) + (double)(stop.tv_nsec - start.tv_nsec) * 1e-9, threads);

  if (total.pairs != (uint64_t)SLOTS << 32 || total.reference_faults) {
    printf("result: error\n");
    return 2;
  }
  printf("result: %s\n", total.separating_any || total.separating_rom ? "different" : "equivalent");
  return total.separating_any || total.separating_rom ? 1 : 0;
}
