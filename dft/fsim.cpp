// three-valued parallel-pattern logic and fault simulation over the test model's nodes
// Each net carries two 64-bit words, one lane a pattern (or a fault in the shift simulation): a lane is 1 when
// its bit is set in `one`, 0 when set in `zero`, and unknown when set in neither.

#include <pthread.h>
#include <stdint.h>
#include <stdlib.h>
#include <string.h>

extern "C" {

typedef uint64_t word;

typedef struct {
    int nets, nodes, levels;
    const int *node_out, *node_in_ptr, *node_in, *node_func, *node_level;
    const int *func_one_ptr, *func_zero_ptr;
    const uint16_t *cube_mask, *cube_value;
    const int *fanout_ptr, *fanout_node, *fanout_pos;
    const int *net_observe;
    const int *observe_kind;
} model;

static model the_model;

void model_init(int nets, int nodes, int levels, const int *node_out, const int *node_in_ptr, const int *node_in,
                const int *node_func, const int *node_level, const int *func_one_ptr, const int *func_zero_ptr,
                const uint16_t *cube_mask, const uint16_t *cube_value, const int *fanout_ptr, const int *fanout_node,
                const int *fanout_pos, const int *net_observe, const int *observe_kind) {
    model *m = &the_model;
    m->nets = nets;
    m->nodes = nodes;
    m->levels = levels;
    m->node_out = node_out;
    m->node_in_ptr = node_in_ptr;
    m->node_in = node_in;
    m->node_func = node_func;
    m->node_level = node_level;
    m->func_one_ptr = func_one_ptr;
    m->func_zero_ptr = func_zero_ptr;
    m->cube_mask = cube_mask;
    m->cube_value = cube_value;
    m->fanout_ptr = fanout_ptr;
    m->fanout_node = fanout_node;
    m->fanout_pos = fanout_pos;
    m->net_observe = net_observe;
    m->observe_kind = observe_kind;
}

// exact three-valued value of a function from its prime implicants and those of its complement
static inline void evaluate(const model *m, int func, int count, const word *in_one, const word *in_zero,
                            word *out_one, word *out_zero) {
    word one = 0, zero = 0;
    (void)count;
    for (int c = m->func_one_ptr[func]; c < m->func_one_ptr[func + 1]; c++) {
        word term = ~(word)0;
        unsigned value = m->cube_value[c];
        for (unsigned rest = m->cube_mask[c]; rest && term; rest &= rest - 1) {
            int i = __builtin_ctz(rest);
            term &= (value >> i & 1) ? in_one[i] : in_zero[i];
        }
        one |= term;
    }
    for (int c = m->func_zero_ptr[func]; c < m->func_zero_ptr[func + 1]; c++) {
        word term = ~(word)0;
        unsigned value = m->cube_value[c];
        for (unsigned rest = m->cube_mask[c]; rest && term; rest &= rest - 1) {
            int i = __builtin_ctz(rest);
            term &= (value >> i & 1) ? in_one[i] : in_zero[i];
        }
        zero |= term;
    }
    *out_one = one;
    *out_zero = zero;
}

// every node in level order; sources are set by the caller
void simulate(word *one, word *zero) {
    const model *m = &the_model;
    word in_one[16], in_zero[16];
    for (int n = 0; n < m->nodes; n++) {
        int start = m->node_in_ptr[n], count = m->node_in_ptr[n + 1] - start;
        for (int i = 0; i < count; i++) {
            in_one[i] = one[m->node_in[start + i]];
            in_zero[i] = zero[m->node_in[start + i]];
        }
        evaluate(m, m->node_func[n], count, in_one, in_zero, &one[m->node_out[n]], &zero[m->node_out[n]]);
    }
}

// single faults, one at a time, against the good values of 64 patterns, event-driven from the fault site
typedef struct {
    const word *good_one, *good_zero;
    int faults;
    const int *fault_net, *fault_branch_ptr, *fault_branch_node, *fault_branch_pos, *fault_value;
    int observe_kinds;
    word lanes;
    word *detected;
    int next;
    pthread_mutex_t lock;
} fault_job;

typedef struct {
    word *one, *zero;
    int *touched;
    int touched_count;
    unsigned char *queued;
    int **bucket;
    int *bucket_count;
} workspace;

static void workspace_init(workspace *w, const model *m, const word *good_one, const word *good_zero) {
    w->one = (word *)malloc(sizeof(word) * m->nets);
    w->zero = (word *)malloc(sizeof(word) * m->nets);
    memcpy(w->one, good_one, sizeof(word) * m->nets);
    memcpy(w->zero, good_zero, sizeof(word) * m->nets);
    w->touched = (int *)malloc(sizeof(int) * m->nets);
    w->touched_count = 0;
    w->queued = (unsigned char *)calloc(m->nodes, 1);
    w->bucket = (int **)malloc(sizeof(int *) * m->levels);
    w->bucket_count = (int *)calloc(m->levels, sizeof(int));
    // a node sits in one bucket at most once, so a level's bucket needs room for every node of the level
    int *per_level = (int *)calloc(m->levels, sizeof(int));
    for (int n = 0; n < m->nodes; n++) per_level[m->node_level[n]]++;
    for (int l = 0; l < m->levels; l++) w->bucket[l] = (int *)malloc(sizeof(int) * (per_level[l] + 1));
    free(per_level);
}

static void workspace_free(workspace *w, const model *m) {
    free(w->one);
    free(w->zero);
    free(w->touched);
    free(w->queued);
    for (int l = 0; l < m->levels; l++) free(w->bucket[l]);
    free(w->bucket);
    free(w->bucket_count);
}

static inline word observe(const model *m, const fault_job *job, int net, const word *f_one, const word *f_zero) {
    int index = m->net_observe[net];
    if (index < 0 || !(job->observe_kinds >> m->observe_kind[index] & 1)) return 0;
    return (job->good_one[net] & f_zero[net]) | (job->good_zero[net] & f_one[net]);
}

static inline void schedule(const model *m, workspace *w, int net) {
    for (int k = m->fanout_ptr[net]; k < m->fanout_ptr[net + 1]; k++) {
        int node = m->fanout_node[k];
        if (!w->queued[node]) {
            w->queued[node] = 1;
            int level = m->node_level[node];
            w->bucket[level][w->bucket_count[level]++] = node;
        }
    }
}

static inline void set_faulty(const model *m, workspace *w, int net, word one, word zero) {
    w->one[net] = one;
    w->zero[net] = zero;
    w->touched[w->touched_count++] = net;
}

static word one_fault(const model *m, const fault_job *job, workspace *w, int f) {
    word detected = 0;
    word in_one[16], in_zero[16];
    int stem = job->fault_net[f];
    word value_one = job->fault_value[f] ? ~(word)0 : 0;
    word value_zero = ~value_one;
    if (stem >= 0) {
        if (job->good_one[stem] != value_one || job->good_zero[stem] != value_zero) {
            set_faulty(m, w, stem, value_one, value_zero);
            detected |= observe(m, job, stem, w->one, w->zero);
            schedule(m, w, stem);
        }
    }
    for (int b = job->fault_branch_ptr[f]; b < job->fault_branch_ptr[f + 1]; b++) {
        int node = job->fault_branch_node[b], pos = job->fault_branch_pos[b];
        int start = m->node_in_ptr[node], count = m->node_in_ptr[node + 1] - start;
        for (int i = 0; i < count; i++) {
            in_one[i] = w->one[m->node_in[start + i]];
            in_zero[i] = w->zero[m->node_in[start + i]];
        }
        in_one[pos] = value_one;
        in_zero[pos] = value_zero;
        word out_one, out_zero;
        evaluate(m, m->node_func[node], count, in_one, in_zero, &out_one, &out_zero);
        int out = m->node_out[node];
        if (out_one != job->good_one[out] || out_zero != job->good_zero[out]) {
            set_faulty(m, w, out, out_one, out_zero);
            detected |= observe(m, job, out, w->one, w->zero);
            schedule(m, w, out);
        }
    }
    for (int level = 0; level < m->levels; level++) {
        for (int k = 0; k < w->bucket_count[level]; k++) {
            int node = w->bucket[level][k];
            w->queued[node] = 0;
            int start = m->node_in_ptr[node], count = m->node_in_ptr[node + 1] - start;
            for (int i = 0; i < count; i++) {
                in_one[i] = w->one[m->node_in[start + i]];
                in_zero[i] = w->zero[m->node_in[start + i]];
            }
            word out_one, out_zero;
            evaluate(m, m->node_func[node], count, in_one, in_zero, &out_one, &out_zero);
            int out = m->node_out[node];
            if (out_one != w->one[out] || out_zero != w->zero[out]) {
                if (w->one[out] == job->good_one[out] && w->zero[out] == job->good_zero[out])
                    w->touched[w->touched_count++] = out;
                w->one[out] = out_one;
                w->zero[out] = out_zero;
                detected |= observe(m, job, out, w->one, w->zero);
                schedule(m, w, out);
            }
        }
        w->bucket_count[level] = 0;
    }
    for (int t = 0; t < w->touched_count; t++) {
        int net = w->touched[t];
        w->one[net] = job->good_one[net];
        w->zero[net] = job->good_zero[net];
    }
    w->touched_count = 0;
    return detected & job->lanes;
}

static void *fault_worker(void *argument) {
    fault_job *job = (fault_job *)argument;
    const model *m = &the_model;
    workspace w;
    workspace_init(&w, m, job->good_one, job->good_zero);
    for (;;) {
        pthread_mutex_lock(&job->lock);
        int first = job->next;
        job->next += 64;
        pthread_mutex_unlock(&job->lock);
        if (first >= job->faults) break;
        int last = first + 64 < job->faults ? first + 64 : job->faults;
        for (int f = first; f < last; f++) job->detected[f] = one_fault(m, job, &w, f);
    }
    workspace_free(&w, m);
    return NULL;
}

void fault_simulate(const word *good_one, const word *good_zero, int faults, const int *fault_net,
                    const int *fault_branch_ptr, const int *fault_branch_node, const int *fault_branch_pos,
                    const int *fault_value, int observe_kinds, word lanes, word *detected, int threads) {
    fault_job job;
    job.good_one = good_one;
    job.good_zero = good_zero;
    job.faults = faults;
    job.fault_net = fault_net;
    job.fault_branch_ptr = fault_branch_ptr;
    job.fault_branch_node = fault_branch_node;
    job.fault_branch_pos = fault_branch_pos;
    job.fault_value = fault_value;
    job.observe_kinds = observe_kinds;
    job.lanes = lanes;
    job.detected = detected;
    job.next = 0;
    pthread_mutex_init(&job.lock, NULL);
    pthread_t workers[64];
    if (threads < 1) threads = 1;
    if (threads > 64) threads = 64;
    for (int t = 0; t < threads; t++) pthread_create(&workers[t], NULL, fault_worker, &job);
    for (int t = 0; t < threads; t++) pthread_join(workers[t], NULL);
    pthread_mutex_destroy(&job.lock);
}

// Chain flush in shift mode, one fault a lane (the last lane fault-free), from an unknown state: load the
// flush data through every scan input, then unload and compare every cell's bit at its scan output.
// Returns the lanes that show a known wrong bit (detected) and those that show an unknown bit where a known one
// is expected; 0 when the fault-free lane unloads the flush data exactly, else 1.
int shift_simulate(const word *base_one, const word *base_zero, int flops, const int *state_net,
                   const int *capture_net, int chains, const int *chain_in, const int *chain_out,
                   const int *chain_length, const int *chain_offset, const unsigned char *chain_bits, int longest,
                   int faults, const int *fault_net, const int *fault_branch_ptr, const int *fault_branch_node,
                   const int *fault_branch_pos, const int *fault_value, int needed_count, const int *needed,
                   word *detected, word *unknown) {
    const model *m = &the_model;
    word *one = (word *)malloc(sizeof(word) * m->nets);
    word *zero = (word *)malloc(sizeof(word) * m->nets);
    memcpy(one, base_one, sizeof(word) * m->nets);
    memcpy(zero, base_zero, sizeof(word) * m->nets);
    word *state_one = (word *)calloc(flops, sizeof(word));
    word *state_zero = (word *)calloc(flops, sizeof(word));
    word *stem_mask = (word *)calloc(m->nets, sizeof(word));
    word *stem_value = (word *)calloc(m->nets, sizeof(word));
    int *branch_count = (int *)calloc(m->nodes + 1, sizeof(int));
    for (int f = 0; f < faults; f++)
        for (int b = fault_branch_ptr[f]; b < fault_branch_ptr[f + 1]; b++) branch_count[fault_branch_node[b] + 1]++;
    for (int n = 0; n < m->nodes; n++) branch_count[n + 1] += branch_count[n];
    int total = branch_count[m->nodes];
    int *branch_pos = (int *)malloc(sizeof(int) * (total + 1));
    word *branch_mask = (word *)malloc(sizeof(word) * (total + 1));
    word *branch_value = (word *)malloc(sizeof(word) * (total + 1));
    int *fill = (int *)calloc(m->nodes, sizeof(int));
    int *stem_nets = (int *)malloc(sizeof(int) * (faults + 1));
    int stems = 0;
    for (int f = 0; f < faults; f++) {
        word lane = (word)1 << f;
        word value = fault_value[f] ? lane : 0;
        if (fault_net[f] >= 0) {
            int net = fault_net[f];
            if (!stem_mask[net]) stem_nets[stems++] = net;
            stem_mask[net] |= lane;
            stem_value[net] |= value;
        }
        for (int b = fault_branch_ptr[f]; b < fault_branch_ptr[f + 1]; b++) {
            int node = fault_branch_node[b];
            int slot = branch_count[node] + fill[node]++;
            branch_pos[slot] = fault_branch_pos[b];
            branch_mask[slot] = lane;
            branch_value[slot] = value;
        }
    }
    word found = 0, missing = 0, good_lane = (word)1 << 63, good_error = 0;
    word in_one[16], in_zero[16];
    for (int cycle = 0; cycle < 2 * longest; cycle++) {
        for (int i = 0; i < flops; i++) {
            one[state_net[i]] = state_one[i];
            zero[state_net[i]] = state_zero[i];
        }
        for (int c = 0; c < chains; c++) {
            int position = longest - 1 - cycle;
            if (cycle >= longest) {
                one[chain_in[c]] = 0;
                zero[chain_in[c]] = 0;
            } else if (position >= chain_length[c]) {
                one[chain_in[c]] = 0;
                zero[chain_in[c]] = ~(word)0;
            } else {
                int bit = chain_bits[chain_offset[c] + position];
                one[chain_in[c]] = bit ? ~(word)0 : 0;
                zero[chain_in[c]] = bit ? 0 : ~(word)0;
            }
        }
        for (int s = 0; s < stems; s++) {
            int net = stem_nets[s];
            one[net] = (one[net] & ~stem_mask[net]) | (stem_value[net] & stem_mask[net]);
            zero[net] = (zero[net] & ~stem_mask[net]) | (~stem_value[net] & stem_mask[net]);
        }
        for (int k = 0; k < needed_count; k++) {
            int n = needed[k];
            int start = m->node_in_ptr[n], count = m->node_in_ptr[n + 1] - start;
            for (int i = 0; i < count; i++) {
                in_one[i] = one[m->node_in[start + i]];
                in_zero[i] = zero[m->node_in[start + i]];
            }
            for (int b = branch_count[n]; b < branch_count[n + 1]; b++) {
                int p = branch_pos[b];
                in_one[p] = (in_one[p] & ~branch_mask[b]) | (branch_value[b] & branch_mask[b]);
                in_zero[p] = (in_zero[p] & ~branch_mask[b]) | (~branch_value[b] & branch_mask[b]);
            }
            int out = m->node_out[n];
            evaluate(m, m->node_func[n], count, in_one, in_zero, &one[out], &zero[out]);
            if (stem_mask[out]) {
                one[out] = (one[out] & ~stem_mask[out]) | (stem_value[out] & stem_mask[out]);
                zero[out] = (zero[out] & ~stem_mask[out]) | (~stem_value[out] & stem_mask[out]);
            }
        }
        if (cycle >= longest) {
            int step = cycle - longest;
            for (int c = 0; c < chains; c++) {
                if (step >= chain_length[c]) continue;
                int bit = chain_bits[chain_offset[c] + chain_length[c] - 1 - step];
                word seen_one = one[chain_out[c]], seen_zero = zero[chain_out[c]];
                word wrong = bit ? seen_zero : seen_one;
                word right = bit ? seen_one : seen_zero;
                found |= wrong;
                missing |= ~(wrong | right);
                good_error |= (wrong | ~right) & good_lane;
            }
        }
        for (int i = 0; i < flops; i++) {
            state_one[i] = one[capture_net[i]];
            state_zero[i] = zero[capture_net[i]];
        }
    }
    *detected = found & ~good_lane;
    *unknown = missing & ~found & ~good_lane;
    free(one);
    free(zero);
    free(state_one);
    free(state_zero);
    free(stem_mask);
    free(stem_value);
    free(branch_count);
    free(branch_pos);
    free(branch_mask);
    free(branch_value);
    free(fill);
    free(stem_nets);
    return good_error ? 1 : 0;
}

}
