// Unit testbench of the statistics unit against the model: histograms, error
// vectors and the capture ring, with the recovery chain replaced by delay lines
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vstatistics.h"
#include "samodel/statistics.hpp"
#include "verilated.h"
#include "verilated_syms.h"

using namespace samodel::stats;

namespace {

// The statistics take their clock enable as six equal copies
constexpr uint8_t ALL_CE_COPIES = 0x3f;

int failures = 0;

void fail(const std::string& what) {
    if (failures < 20) std::printf("FAIL: %s\n", what.c_str());
    ++failures;
}

// One core cycle of the core input stream
struct InputCycle {
    unsigned symbols = 0;
    bool start = false;
    bool end = false;
    bool void_block = false;
    bool qam16 = true;
    std::array<uint32_t, 3> word{};
    std::array<int16_t, 3> xi{}, xq{}, yi{}, yq{};
};

// One block as the bench sends it
struct Block {
    uint32_t index = 0;
    bool qam16 = true;
    bool void_at_input = false;  // ended void at the gearbox
    bool void_verdict = false;   // passed the gearbox, voided by the chain (cause 14)
    std::vector<DecidedSymbol> x, y;
    std::vector<uint32_t> words;
};

struct TapCycle {
    uint8_t marks = 0;
    std::array<int16_t, 3> xi{}, xq{}, yi{}, yq{};
};

class Bench {
public:
    explicit Bench(unsigned tap_delay, unsigned verdict_delay)
        : tap_delay_(tap_delay), verdict_delay_(verdict_delay), dut_(new Vstatistics) {
        dut_->clk = 0;
        dut_->clk_mem = 0;
        reset_line(1);
        dut_->ce_copies = ALL_CE_COPIES;
        idle_inputs();
        for (int i = 0; i < 8; ++i) tick();
        reset_line(0);
        for (int i = 0; i < 4; ++i) tick();
    }

    Vstatistics& dut() { return *dut_; }

    // Inputs start at random in the configuration scenario, as flops do
    void idle_inputs() {
        dut_->lane_valid = 0;
        dut_->block_start = 0;
        dut_->block_end = 0;
        dut_->block_void = 0;
        dut_->x_lanes = 0;
        dut_->y_lanes = 0;
        dut_->qam16 = 0;
        dut_->stream_marks = 0;
        dut_->tap_marks = 0;
        for (unsigned l = 0; l < 3; ++l) {
            dut_->x_i[l] = 0;
            dut_->x_q[l] = 0;
            dut_->y_i[l] = 0;
            dut_->y_q[l] = 0;
        }
        dut_->x_slip = 0;
        dut_->x_slip_step = 0;
        dut_->x_slip_start = 0;
        dut_->y_slip = 0;
        dut_->y_slip_step = 0;
        dut_->y_slip_start = 0;
        dut_->verdict_valid = 0;
        dut_->verdict_tag = 0;
        dut_->verdict_void = 0;
        dut_->verdict_index = 0;
        dut_->reg_request = 0;
        dut_->reg_write = 0;
        dut_->reg_address = 0;
        dut_->reg_write_data = 0;
        dut_->trigger_in = 0;
        dut_->drain_address = 0;
        dut_->drain_done = 0;
    }
    uint64_t cycles() const { return cycles_; }

    // One core cycle; the mem clock runs 125/90 as fast
    // The core reset and its copies for the histograms and the error vectors
    void reset_line(bool high) {
        dut_->rst = high;
        dut_->part_rst = high ? 3 : 0;
    }

    void tick() {
        for (int half = 0; half < 2; ++half) {
            core_time_ += 5556;
            while (mem_time_ + 4000 <= core_time_) {
                mem_time_ += 4000;
                dut_->clk_mem = !dut_->clk_mem;
                dut_->eval();
            }
            dut_->clk = !dut_->clk;
            dut_->eval();
        }
        ++cycles_;
        dut_->reg_request = 0;
        dut_->x_slip = 0;
        dut_->y_slip = 0;
        dut_->verdict_valid = 0;
    }

    // Core stream: raw inputs this cycle, marks of the last enabled cycle,
    // tap of the enabled cycle tap_delay back, verdicts verdict_delay after
    void cycle(const InputCycle& in, bool ce = true, uint8_t tag = 0) {
        dut_->ce_copies = ce ? ALL_CE_COPIES : 0;
        dut_->lane_valid = (1u << in.symbols) - 1;
        dut_->block_start = in.start;
        dut_->block_end = in.end;
        dut_->block_void = in.void_block;
        dut_->qam16 = in.qam16;
        uint64_t x = 0, y = 0;
        for (unsigned l = 0; l < 3; ++l) {
            x |= uint64_t{in.word[l] >> 16} << (16 * l);
            y |= uint64_t{in.word[l] & 0xffff} << (16 * l);
        }
        dut_->x_lanes = x;
        dut_->y_lanes = y;
        dut_->stream_marks = stream_marks_;
        dut_->tap_marks = tap_.marks;
        for (unsigned l = 0; l < 3; ++l) {
            dut_->x_i[l] = tap_.xi[l] & 0x1ff;
            dut_->x_q[l] = tap_.xq[l] & 0x1ff;
            dut_->y_i[l] = tap_.yi[l] & 0x1ff;
            dut_->y_q[l] = tap_.yq[l] & 0x1ff;
        }
        if (ce && !verdicts_.empty() && verdicts_.front().due == enabled_) {
            dut_->verdict_valid = 1;
            dut_->verdict_tag = verdicts_.front().tag;
            dut_->verdict_void = verdicts_.front().void_block;
            dut_->verdict_index = verdicts_.front().index;
            if (on_verdict) on_verdict(verdicts_.front().block);
            verdicts_.pop_front();
        }
        tick();
        if (!ce) return;

        // what the core registers from this cycle
        uint8_t valid = static_cast<uint8_t>((1u << in.symbols) - 1);
        stream_marks_ = static_cast<uint8_t>(((in.start || open_) ? valid : 0) << 5 | in.start << 4 | in.end << 3 | tag);
        TapCycle t;
        t.marks = stream_marks_;
        t.xi = in.xi;
        t.xq = in.xq;
        t.yi = in.yi;
        t.yq = in.yq;
        pipe_.push_back(t);
        if (pipe_.size() > tap_delay_) {
            tap_ = pipe_.front();
            pipe_.pop_front();
        }
        if (in.start) open_ = true;
        if (in.end) open_ = false;
        ++enabled_;
    }

    void schedule_verdict(uint8_t tag, bool void_block, uint32_t index, unsigned block) {
        verdicts_.push_back({enabled_ + tap_delay_ + verdict_delay_, tag, void_block, index, block});
    }

    // Core reset: the chain in front is cleared with it, so the delay lines
    // and the verdicts still in them are dropped
    void reset(unsigned cycles) {
        tap_ = TapCycle{};
        stream_marks_ = 0;
        pipe_.clear();
        verdicts_.clear();
        open_ = false;
        reset_line(1);
        for (unsigned i = 0; i < cycles; ++i) cycle(InputCycle{}, false);
        reset_line(0);
    }

    void idle(unsigned count, bool ce = true) {
        for (unsigned i = 0; i < count; ++i) cycle(InputCycle{}, ce);
    }

    // Register port; the stream stays idle meanwhile
    uint32_t access(bool write, uint32_t address, uint32_t data = 0) {
        dut_->reg_request = 1;
        dut_->reg_write = write;
        dut_->reg_address = address;
        dut_->reg_write_data = data;
        for (unsigned wait = 0; wait < 64; ++wait) {
            cycle(InputCycle{});
            if (dut_->reg_ack) {
                unsigned window = address >= 0x18000 ? 2 : address >= 0x10000 ? 1 : 0;
                latency_low[window] = std::min(latency_low[window], wait + 1);
                latency_high[window] = std::max(latency_high[window], wait + 1);
                return dut_->reg_read_data;
            }
        }
        fail("no answer from address " + std::to_string(address));
        return 0;
    }
    uint32_t read(uint32_t address) { return access(false, address); }
    void write(uint32_t address, uint32_t data) { access(true, address, data); }

    std::function<void(unsigned)> on_verdict;
    std::array<unsigned, 3> latency_low{99, 99, 99}, latency_high{};

private:
    struct Verdict {
        uint64_t due;
        uint8_t tag;
        bool void_block;
        uint32_t index;
        unsigned block;
    };

    unsigned tap_delay_, verdict_delay_;
    std::unique_ptr<Vstatistics> dut_;
    uint64_t cycles_ = 0;
    uint64_t core_time_ = 0, mem_time_ = 0;
    uint64_t enabled_ = 0;
    uint8_t stream_marks_ = 0;
    bool open_ = false;
    TapCycle tap_;
    std::deque<TapCycle> pipe_;
    std::deque<Verdict> verdicts_;
};

// Register addresses
constexpr uint32_t HIST_CTRL = 0x1200, HIST_STATUS = 0x1204, HIST_HELD_BLOCKS = 0x1208, HIST_HELD_LAST = 0x120c,
                   HIST_ACTIVE_BLOCKS = 0x1210, HIST_HOLDS = 0x1214, EV_CTRL = 0x1300, EV_STATUS = 0x1304,
                   CAP_CTRL = 0x1400, CAP_CONFIG = 0x1404, CAP_POST = 0x1408, CAP_STATUS = 0x140c,
                   CAP_DONE = 0x1410, CAP_MISSED = 0x1414, HIST_WINDOW = 0x10000, EV_WINDOW = 0x18000;

// Symbols: spread over the plane, clustered on the points, or all on one bin
enum class Spread { random, clusters, one_bin };

DecidedSymbol draw(std::mt19937& rng, Spread spread, bool qam16) {
    if (spread == Spread::one_bin) return {96, 96};
    if (spread == Spread::random) {
        std::uniform_int_distribution<int> z(-183, 183);
        return {static_cast<int16_t>(z(rng)), static_cast<int16_t>(z(rng))};
    }
    std::uniform_int_distribution<int> level(0, qam16 ? 3 : 1), noise(-12, 12);
    auto component = [&]() { return static_cast<int16_t>((qam16 ? 64 * level(rng) - 96 : 128 * level(rng) - 64) + noise(rng)); };
    return {component(), component()};
}

Block make_block(std::mt19937& rng, uint32_t index, unsigned symbols, Spread spread, bool qam16 = true) {
    Block b;
    b.index = index;
    b.qam16 = qam16;
    std::uniform_int_distribution<uint32_t> word;
    for (unsigned k = 0; k < symbols; ++k) {
        b.x.push_back(draw(rng, spread, qam16));
        b.y.push_back(draw(rng, spread, qam16));
        b.words.push_back(word(rng));
    }
    return b;
}

// Sends one block, three symbols a cycle; chain tag = block number mod 8
unsigned held_cycles = 0;
std::mt19937 stall_rng(99);
double stall_fraction = 0.0;  // cycles inside a block with the chain enable low, as in playback

void send_block(Bench& bench, const Block& b, unsigned number, unsigned plant_symbol = ~0u) {
    uint8_t tag = static_cast<uint8_t>(number % 8);
    // the source holds a block start while no set is ready, as the merger must
    for (unsigned wait = 0; wait < 5000 && bench.dut().start_hold; ++wait) {
        bench.idle(1);
        ++held_cycles;
    }
    if (bench.dut().start_hold) fail("start_hold never fell");
    size_t n = b.x.size();
    for (size_t k = 0; k < n || n == 0; k += 3) {
        InputCycle in;
        in.symbols = n == 0 ? 0 : static_cast<unsigned>(std::min<size_t>(3, n - k));
        in.start = k == 0 && n != 0;
        in.end = k + 3 >= n;
        in.void_block = in.end && b.void_at_input;
        in.qam16 = b.qam16;
        for (unsigned l = 0; l < in.symbols; ++l) {
            in.xi[l] = b.x[k + l].zi;
            in.xq[l] = b.x[k + l].zq;
            in.yi[l] = b.y[k + l].zi;
            in.yq[l] = b.y[k + l].zq;
            in.word[l] = b.words[k + l];
            if (k + l == plant_symbol) in.xi[l] = static_cast<int16_t>(in.xi[l] + 40);
        }
        if (in.end) bench.schedule_verdict(tag, b.void_at_input || b.void_verdict, b.index, number);
        while (stall_fraction > 0 && std::uniform_real_distribution<double>(0, 1)(stall_rng) < stall_fraction)
            bench.cycle(InputCycle{}, false, tag);
        bench.cycle(in, true, tag);
        if (n == 0) break;
    }
}

// Every bin of the held copy of both polarizations
void compare_held(Bench& bench, const HistogramCopies& model, const std::string& when) {
    unsigned held = model.held();
    unsigned wrong = 0;
    for (unsigned p = 0; p < 2; ++p) {
        for (unsigned w = 0; w < bins; ++w) {
            uint32_t got = bench.read(HIST_WINDOW + 0x4000 * p + 4 * w);
            uint32_t want = model.copy(held, p)[w];
            if (got != want) {
                if (wrong < 5) fail(when + ": polarization " + std::to_string(p) + " bin " + std::to_string(w) +
                                    " reads " + std::to_string(got) + ", model " + std::to_string(want));
                ++wrong;
            }
        }
    }
    if (wrong) fail(when + ": " + std::to_string(wrong) + " bins differ");
    uint32_t status = bench.read(HIST_STATUS);
    for (unsigned p = 0; p < 2; ++p)
        if (((status >> (4 + p)) & 1) != model.saturated(held, p))
            fail(when + ": held saturation flag of polarization " + std::to_string(p));
    if (bench.read(HIST_HELD_BLOCKS) != model.blocks(held))
        fail(when + ": HIST_HELD_BLOCKS " + std::to_string(bench.read(HIST_HELD_BLOCKS)) + ", model " +
             std::to_string(model.blocks(held)));
    if (bench.read(HIST_HELD_LAST) != model.last_index(held)) fail(when + ": HIST_HELD_LAST");
}

void swap(Bench& bench, HistogramCopies& model) {
    bench.write(HIST_CTRL, 1);
    for (unsigned wait = 0; wait < 20000 && (bench.read(HIST_STATUS) & 2); ++wait) bench.idle(16);
    if (bench.read(HIST_STATUS) & 2) fail("swap never completed");
    model.swap();
    if ((bench.read(HIST_STATUS) & 1) != model.active()) fail("active copy after the swap");
}

void compare_snapshot(Bench& bench, const ErrorVectorSums& model, const std::string& when) {
    std::vector<uint32_t> want = model.snapshot();
    unsigned wrong = 0;
    for (unsigned n = 0; n < snapshot_words; ++n) {
        uint32_t got = bench.read(EV_WINDOW + 4 * n);
        if (got != want[n]) {
            if (wrong < 5) fail(when + ": snapshot word " + std::to_string(n) + " reads " + std::to_string(got) +
                                ", model " + std::to_string(want[n]));
            ++wrong;
        }
    }
    if (wrong) fail(when + ": " + std::to_string(wrong) + " snapshot words differ");
}

// Runs blocks with the model following the verdicts
struct Statistics {
    HistogramCopies histogram;
    ErrorVectorSums vectors;
    std::vector<Block> blocks;

    void attach(Bench& bench) {
        bench.on_verdict = [this](unsigned number) {
            const Block& b = blocks[number];
            if (b.void_at_input || b.void_verdict) return;
            BlockStatistics x = block_statistics(b.qam16, b.x), y = block_statistics(b.qam16, b.y);
            histogram.merge(x.histogram, y.histogram, b.index);
            vectors.commit(x.points, y.points, b.index);
        };
    }
};

// Scenario: blocks of every kind one after another, every bin and the
// snapshot after every block (a swap after each block makes it the held copy)
void scenario_blocks(unsigned plant) {
    Bench bench(40, 120);
    Statistics s;
    s.attach(bench);
    std::mt19937 rng(11);
    Spread spreads[] = {Spread::clusters, Spread::random, Spread::clusters, Spread::random, Spread::clusters};
    for (unsigned b = 0; b < 8; ++b) {
        Block block = make_block(rng, 100 + b, b == 3 ? 1500 : 3001 + 3 * b, spreads[b % 5], b != 5);
        block.void_at_input = b == 2;
        block.void_verdict = b == 4;
        s.blocks.push_back(block);
        send_block(bench, s.blocks.back(), b, b == 6 ? plant : ~0u);
        bench.idle(120 + 40 + 4200);
        swap(bench, s.histogram);
        compare_held(bench, s.histogram, "block " + std::to_string(b));
        compare_snapshot(bench, s.vectors, "block " + std::to_string(b));
    }
    if (bench.read(HIST_HOLDS) != 0) fail("a block start found no set");
    if (bench.read(EV_STATUS) != 0) fail("EV_STATUS");
    std::printf("blocks: answers after %u to %u cycles (registers), %u to %u (histogram), %u to %u (error vectors)\n",
                bench.latency_low[0], bench.latency_high[0], bench.latency_low[1], bench.latency_high[1],
                bench.latency_low[2], bench.latency_high[2]);
}

// Scenario: block n valid, n+1 voided after 3,000 symbols, n+2 valid, at the
// minimum gap and the chain's real latencies; then seven voided blocks in a
// row, a verdict void and a valid block, all in one held copy
void scenario_tags(unsigned plant) {
    Bench bench(550, 1050);
    Statistics s;
    s.attach(bench);
    std::mt19937 rng(23);
    auto add = [&](unsigned symbols, bool void_input, bool void_verdict, unsigned gap) {
        Block block = make_block(rng, 500 + static_cast<uint32_t>(s.blocks.size()), symbols, Spread::clusters);
        block.void_at_input = void_input;
        block.void_verdict = void_verdict;
        s.blocks.push_back(block);
        send_block(bench, s.blocks.back(), static_cast<unsigned>(s.blocks.size() - 1),
                   s.blocks.size() == 3 ? plant : ~0u);
        bench.idle(gap);
    };
    add(65536, false, false, 46);
    add(3000, true, false, 46);
    add(65536, false, false, 46);
    for (int v = 0; v < 7; ++v) add(1200 + 300 * v, true, false, 46);
    add(20000, false, true, 46);
    add(30001, false, false, 46);
    bench.idle(1700 + 4200);
    swap(bench, s.histogram);
    compare_held(bench, s.histogram, "after the short and voided blocks");
    compare_snapshot(bench, s.vectors, "after the short and voided blocks");
    uint32_t holds = bench.read(HIST_HOLDS);
    if (holds != 0) fail("HIST_HOLDS " + std::to_string(holds));
    std::printf("tags: block starts held for %u cycles\n", held_cycles);
    if (held_cycles == 0) fail("no block start was held, the case did not exhaust the tags");
    if (s.histogram.blocks(s.histogram.held()) != 3) fail("the model merged other than three blocks");
}

// Scenario: core resets in the middle of a block's binning and in the middle
// of a merge; the dirty tags and copy roles survive, later blocks are exact
void scenario_reset(unsigned plant) {
    Bench bench(550, 1050);
    Statistics s;
    s.attach(bench);
    std::mt19937 rng(31);
    auto block = [&](unsigned symbols) {
        s.blocks.push_back(make_block(rng, 700 + static_cast<uint32_t>(s.blocks.size()), symbols, Spread::clusters));
        return static_cast<unsigned>(s.blocks.size() - 1);
    };
    auto send = [&](unsigned number) { send_block(bench, s.blocks[number], number, number == 4 ? plant : ~0u); };

    // A merged and held
    send(block(9001));
    bench.idle(1700 + 4200);
    swap(bench, s.histogram);

    // B valid, reset 1,000 cycles into its merge: the error-vector commit has
    // finished, the merge has not
    send(block(12001));
    bench.idle(1600 + 1000);
    bench.reset(16);
    if (bench.read(HIST_STATUS) & 0x200) {
    } else {
        fail("a merge cut by the reset does not mark the active copy incomplete");
    }
    compare_snapshot(bench, s.vectors, "after the reset in a merge");

    // B2 valid, reset 100 cycles after its verdict, inside its commit: the
    // latest snapshot stays as it was and EV_STATUS says a block is missing
    HistogramCopies histogram_before = s.histogram;
    ErrorVectorSums vectors_before = s.vectors;
    send(block(6001));
    bench.idle(1600 + 100);
    bench.reset(16);
    s.histogram = histogram_before;
    s.vectors = vectors_before;
    if (!(bench.read(EV_STATUS) & 4)) fail("a commit cut by the reset does not set EV_STATUS bit 2");
    compare_snapshot(bench, s.vectors, "after the reset in a commit");

    // C cut by a reset in its middle: never merged, never committed
    unsigned c = block(30001);
    const Block& cut = s.blocks[c];
    Block half = cut;
    half.x.resize(15000);
    half.y.resize(15000);
    half.words.resize(15000);
    s.blocks[c] = half;
    s.blocks[c].void_verdict = true;
    for (size_t k = 0; k < half.x.size(); k += 3) {
        InputCycle in;
        in.symbols = 3;
        in.start = k == 0;
        for (unsigned l = 0; l < 3; ++l) {
            in.xi[l] = half.x[k + l].zi;
            in.xq[l] = half.x[k + l].zq;
            in.yi[l] = half.y[k + l].zi;
            in.yq[l] = half.y[k + l].zq;
        }
        bench.cycle(in, true, static_cast<uint8_t>(c % 8));
    }
    bench.reset(16);
    (void)bench.read(HIST_STATUS);

    // two swaps retire the copy that the cut merge left incomplete
    swap(bench, s.histogram);
    if (!(bench.read(HIST_STATUS) & 0x100)) fail("the held copy is not marked incomplete");
    swap(bench, s.histogram);
    if (bench.read(HIST_STATUS) & 0x300) fail("incomplete flags left after two swaps");

    // D and E on whatever sets and tags are left
    send(block(20002));
    bench.idle(46);
    send(block(3001));
    bench.idle(1700 + 4200);
    swap(bench, s.histogram);
    compare_held(bench, s.histogram, "after the resets");
    compare_snapshot(bench, s.vectors, "after the resets");
    if (!(bench.read(EV_STATUS) & 4)) fail("EV_STATUS incomplete flag lost");
    bench.write(EV_CTRL, 1);
    bench.idle(400);
    s.vectors.clear();
    if (bench.read(EV_STATUS) & 4) fail("EV_CTRL clear left the incomplete flag");
    compare_snapshot(bench, s.vectors, "after the clear");
}

// Scenario: 4,096-symbol blocks back to back at the minimum gap, as the
// top-level testbench sends them: merges queue behind each other and the
// source holds starts while no set is ready
void scenario_short(unsigned plant) {
    Bench bench(550, 1050);
    Statistics s;
    s.attach(bench);
    std::mt19937 rng(41);
    held_cycles = 0;
    for (unsigned b = 0; b < 8; ++b) {
        s.blocks.push_back(make_block(rng, 300 + b, 4096, Spread::clusters, b != 4));
        send_block(bench, s.blocks.back(), b, b == 2 ? plant : ~0u);
        bench.idle(46);
    }
    bench.idle(1700 + 4200);
    swap(bench, s.histogram);
    compare_held(bench, s.histogram, "after eight short blocks");
    compare_snapshot(bench, s.vectors, "after eight short blocks");
    std::printf("short: block starts held for %u cycles\n", held_cycles);
    if (held_cycles == 0) fail("no start was held, the merges never queued");
    if (bench.read(HIST_HOLDS) != 0) fail("HIST_HOLDS");
}

// Testbench-only preload: the cumulative error-vector RAM of a polarization,
// found by its scope, written directly (tb/unit/stats/stats_bench.vlt makes
// the arrays public); no RTL path exists for it
void* find_variable(const std::string& suffix, const char* name) {
    for (const auto& [scope_name, scope] : *Verilated::threadContextp()->scopeNameMap()) {
        std::string text = scope_name;
        if (text.size() >= suffix.size() && text.compare(text.size() - suffix.size(), suffix.size(), suffix) == 0) {
            const VerilatedVar* var = scope->varFind(name);
            if (var) return var->datap();
        }
    }
    return nullptr;
}

void preload_sums(unsigned polarization, const PointTable& sums) {
    auto* memory = static_cast<uint64_t*>(
        find_variable(".error_vector.planes[" + std::to_string(polarization) + "].sums_ram", "memory"));
    auto* latest = static_cast<uint8_t*>(find_variable(".error_vector", "latest_copy"));
    if (!memory || !latest) {
        fail("preload: the error-vector RAM or latest_copy is not visible");
        return;
    }
    for (unsigned point = 0; point < 16; ++point) {
        const PointSums& p = sums[point];
        uint64_t values[5] = {p.count, static_cast<uint64_t>(p.sum_i), static_cast<uint64_t>(p.sum_q), p.square_i,
                              p.square_q};
        for (unsigned v = 0; v < 5; ++v) {
            unsigned address = 256u * (*latest & 1u) + 10 * point + 2 * v;
            memory[address] = values[v] & 0xffffffffu;
            memory[address + 1] = values[v] >> 32;
        }
    }
}

// Scenario: cumulative error-vector sums preloaded near each width's limit,
// then blocks whose symbols push them over
void scenario_vector_saturation(unsigned plant) {
    Bench bench(40, 120);
    Statistics s;
    s.attach(bench);
    std::mt19937 rng(53);
    s.blocks.push_back(make_block(rng, 1, 3001, Spread::clusters));
    send_block(bench, s.blocks[0], 0);
    bench.idle(160 + 600);

    // near the limits: count of X point 10, sums of X point 5 and Y point 3,
    // squares of Y point 15; the model starts from the same values
    PointTable x = s.vectors.sums(0), y = s.vectors.sums(1);
    const int64_t high = (int64_t{1} << 55) - 1, low = -(int64_t{1} << 55);
    x[10].count = (uint64_t{1} << 48) - 40;
    x[5].sum_i = high - 3;
    x[5].sum_q = low + 3;
    x[6].sum_i = high;
    x[6].sum_q = low;
    y[3].sum_i = low + 2;
    y[3].sum_q = high - 2;
    y[15].square_q = ~uint64_t{0} - 5000;
    y[0].square_i = ~uint64_t{0} - 20000000;
    preload_sums(0, x);
    preload_sums(1, y);
    s.vectors.preload(0, x);
    s.vectors.preload(1, y);

    for (unsigned b = 1; b < 4; ++b) {
        s.blocks.push_back(make_block(rng, 1 + b, 3001, Spread::clusters));
        send_block(bench, s.blocks[b], b, b == 2 ? plant : ~0u);
        bench.idle(160 + 600);
        compare_snapshot(bench, s.vectors, "saturating block " + std::to_string(b));
    }
    if (!s.vectors.overflow(0) || !s.vectors.overflow(1)) fail("the model did not overflow both polarizations");
    // every width was driven to its limit, signed sums both ways
    const PointTable& mx = s.vectors.sums(0);
    const PointTable& my = s.vectors.sums(1);
    bool up = mx[5].sum_i == high || mx[6].sum_i == high || my[3].sum_q == high;
    bool down = mx[5].sum_q == low || mx[6].sum_q == low || my[3].sum_i == low;
    if (mx[10].count != (uint64_t{1} << 48) - 1 || my[15].square_q != ~uint64_t{0} || !up || !down)
        fail("the case did not reach every saturation limit");
    if ((bench.read(EV_STATUS) & 3) != 3) fail("EV_STATUS overflow flags");

    // the clear empties the sums and the flags
    bench.write(EV_CTRL, 1);
    bench.idle(400);
    s.vectors.clear();
    compare_snapshot(bench, s.vectors, "after the clear");
    if ((bench.read(EV_STATUS) & 3) != 0) fail("EV_STATUS after the clear");

    // a clear written during a commit waits for it and then clears that block too
    s.blocks.push_back(make_block(rng, 9, 3001, Spread::clusters));
    send_block(bench, s.blocks.back(), 4);
    bench.idle(160 + 40 + 20);
    bench.write(EV_CTRL, 1);
    bench.idle(800);
    s.vectors.clear();
    compare_snapshot(bench, s.vectors, "after a clear during a commit");
}

// Scenario: blocks with the chain enable low on a third of the cycles inside
// them, as playback runs, with a voided block; every bin and sum after each
void scenario_stalls(unsigned plant) {
    Bench bench(550, 1050);
    Statistics s;
    s.attach(bench);
    std::mt19937 rng(61);
    stall_fraction = 0.3;
    for (unsigned b = 0; b < 4; ++b) {
        s.blocks.push_back(make_block(rng, 800 + b, 6001 + 3 * b, b == 1 ? Spread::random : Spread::clusters, b != 2));
        s.blocks.back().void_at_input = b == 1;
        send_block(bench, s.blocks.back(), b, b == 3 ? plant : ~0u);
        bench.idle(1700 + 4200);
        swap(bench, s.histogram);
        compare_held(bench, s.histogram, "stalled block " + std::to_string(b));
        compare_snapshot(bench, s.vectors, "stalled block " + std::to_string(b));
    }
    stall_fraction = 0.0;
}

// Scenario: full blocks on one bin saturate it in the fifth block; the
// lane banks count 21,846 symbols of one block in one bin
void scenario_saturation(unsigned plant) {
    Bench bench(40, 120);
    Statistics s;
    s.attach(bench);
    std::mt19937 rng(5);
    for (unsigned b = 0; b < 5; ++b) {
        Block block = make_block(rng, 900 + b, 65536, Spread::one_bin);
        s.blocks.push_back(block);
        send_block(bench, s.blocks.back(), b, b == 1 ? plant : ~0u);
        bench.idle(46);
    }
    bench.idle(160 + 4200);
    swap(bench, s.histogram);
    compare_held(bench, s.histogram, "after five full blocks on one bin");
    if (!s.histogram.saturated(s.histogram.held(), 0)) fail("the model did not saturate");
    // the flag goes with its copy: the next swap clears it
    swap(bench, s.histogram);
    compare_held(bench, s.histogram, "after the next swap");
}

// Capture ring: each trigger source, pre- and post-trigger lengths, a trigger
// during a drain, a disabled source
struct CaptureBench {
    Bench bench{40, 120};
    CaptureRing model;
    std::mt19937 rng{77};
    uint32_t next_word = 1;
    unsigned k_in_block = 0;
    unsigned plant = ~0u;
    unsigned symbols_sent = 0;
    std::deque<uint8_t> pin_triggers;  // the pin reaches the ring's input two cycles later

    void configure(uint8_t enables, unsigned post, bool rearm) {
        bench.write(CAP_CONFIG, enables | (rearm ? 0x100u : 0u));
        bench.write(CAP_POST, post);
        model.configure(enables, post, rearm);
    }

    // One cycle of stream with its triggers
    void cycle(unsigned symbols, uint8_t triggers, bool ce = true) {
        InputCycle in;
        CaptureCycle m;
        in.symbols = ce ? symbols : 0;
        m.symbols = in.symbols;
        if (in.symbols) {
            in.start = k_in_block == 0;
            m.first = in.start;
            k_in_block += in.symbols;
            if (k_in_block >= 4096 || in.symbols < 3) {
                in.end = true;
                m.last = true;
                k_in_block = 0;
            }
        }
        for (unsigned l = 0; l < in.symbols; ++l) {
            in.word[l] = next_word++;
            m.word[l] = in.word[l];
            if (symbols_sent++ == plant) in.word[l] ^= 0x100;
        }
        bench.dut().trigger_in = (triggers & trigger_pin) ? 1 : 0;
        if (triggers & host) {
            bench.dut().reg_request = 1;
            bench.dut().reg_write = 1;
            bench.dut().reg_address = CAP_CTRL;
            bench.dut().reg_write_data = 4;
        }
        if (triggers & slip_x) {
            bench.dut().x_slip = 1;
            bench.dut().x_slip_step = 2;
            bench.dut().x_slip_start = 4321;
            m.slip_step_x = 2;
            m.slip_k0_x = 4321;
        }
        if (triggers & slip_y) {
            bench.dut().y_slip = 1;
            bench.dut().y_slip_step = 1;
            bench.dut().y_slip_start = 777;
            m.slip_step_y = 1;
            m.slip_k0_y = 777;
        }
        // a slip counts only on an enabled cycle
        m.triggers = static_cast<uint8_t>(triggers & (ce ? 0xf : (host | trigger_pin)) & ~trigger_pin);
        pin_triggers.push_back(triggers & trigger_pin);
        if (pin_triggers.size() > 2) {
            m.triggers |= pin_triggers.front();
            pin_triggers.pop_front();
        }
        bench.cycle(in, ce);
        bench.dut().trigger_in = 0;
        model.cycle(m);
    }

    void run(unsigned cycles, unsigned symbols = 3) {
        for (unsigned i = 0; i < cycles; ++i) cycle(symbols, 0);
    }

    void settle() {
        for (int i = 0; i < 4; ++i) cycle(0, 0);
    }

    void arm() {
        bench.write(CAP_CTRL, 1);
        model.arm();
    }

    // Drain as the mem side does, compare, and toggle done
    void drain(const std::string& what) {
        settle();
        for (int wait = 0; wait < 100 && !bench.dut().drain_frozen; ++wait) cycle(0, 0);
        if (model.state() != RingState::frozen) fail(what + ": the model did not freeze");
        if (!bench.dut().drain_frozen) {
            fail(what + ": no frozen flag");
            return;
        }
        const Capture& want = model.frozen();
        Vstatistics& dut = bench.dut();
        uint32_t total = ring_symbols + descriptor_words;
        std::vector<uint64_t> got;
        for (uint32_t a = 0; a < total; ++a) got.push_back(read_drain(a));
        unsigned wrong = 0;
        for (uint32_t n = 0; n < ring_symbols; ++n) {
            uint64_t expect = (uint64_t{want.flags[n]} << 32) | want.words[n];
            if (got[n] != expect) {
                if (wrong < 5) fail(what + ": ring word " + std::to_string(n));
                ++wrong;
            }
        }
        for (uint32_t d = 0; d < descriptor_words; ++d)
            if (got[ring_symbols + d] != want.descriptor[d])
                fail(what + ": descriptor word " + std::to_string(d) + " reads " +
                     std::to_string(got[ring_symbols + d]) + ", model " + std::to_string(want.descriptor[d]));
        if (wrong) fail(what + ": " + std::to_string(wrong) + " ring words differ");
        dut.drain_done = !dut.drain_done;
        for (int i = 0; i < 8; ++i) cycle(0, 0);
        model.drained();
        if (dut.drain_frozen) {
            for (int i = 0; i < 4; ++i) cycle(0, 0);
            if (dut.drain_frozen) fail(what + ": frozen flag stays high after the drain");
        }
    }

    // One drain-port read on the mem clock alone: address, three rising edges
    uint64_t read_drain(uint32_t address) {
        Vstatistics& dut = bench.dut();
        dut.drain_address = address;
        for (int edge = 0; edge < 3; ++edge) {
            dut.clk_mem = 0;
            dut.eval();
            dut.clk_mem = 1;
            dut.eval();
        }
        return dut.drain_data;
    }
};

void scenario_capture(unsigned plant) {
    CaptureBench c;
    c.plant = plant;
    if (c.bench.read(CAP_CONFIG) != 0xf || c.bench.read(CAP_POST) != 8192) fail("capture register reset values");

    // host trigger before the ring is full, 100 symbols after it
    c.configure(0xf, 100, false);
    c.run(10);
    c.arm();
    c.run(500);
    c.cycle(3, host);
    unsigned high = 0;
    for (int i = 0; i < 200; ++i) {
        c.cycle(3, 0);
        high += c.bench.dut().trigger_out;
    }
    if (high != 128) fail("trigger_out high for " + std::to_string(high) + " cycles, not 128");
    c.drain("host trigger");

    // trigger input, ring wrapped, 8,192 after; a slip during the drain is missed
    c.configure(0xf, 8192, false);
    c.arm();
    c.run(9000);
    c.cycle(3, trigger_pin);
    c.run(4000);
    c.cycle(3, slip_x);
    c.run(100);
    uint32_t missed = c.bench.read(CAP_MISSED);
    if (missed != c.model.missed()) fail("CAP_MISSED " + std::to_string(missed));
    c.drain("trigger input");
    if (c.bench.read(CAP_MISSED) != 1) fail("a slip during the drain was not counted as missed");

    // slip X on a cycle with the enable low: no trigger; slip Y in a stalled
    // cycle with only host and slip Y enabled; the pin is ignored; P = 0
    c.configure(0xa, 0, true);
    c.arm();
    c.run(7000);
    c.cycle(3, trigger_pin);
    c.cycle(3, slip_x);
    c.run(5);
    c.cycle(0, host | trigger_pin, false);
    c.cycle(0, 0, false);
    c.run(3);
    c.drain("host trigger in a stalled cycle, P = 0");

    // rearmed by the drain: slip Y with the longest post-trigger count, and a
    // block end in a one-symbol cycle
    c.configure(0xf, 16383, false);
    if ((c.bench.read(CAP_STATUS) & 3) != 1) fail("not rearmed after the drain");
    c.run(2000);
    c.cycle(1, slip_y);
    c.run(6000);
    c.drain("slip Y, 16,383 after");
    if (c.bench.read(CAP_DONE) != 4) fail("CAP_DONE");
    if ((c.bench.read(CAP_STATUS) & 3) != 0) fail("ring not idle after the last drain");

    // a core reset while counting drops the capture; one while frozen keeps it
    c.configure(0xf, 3000, false);
    c.arm();
    c.run(100);
    c.cycle(3, host);
    c.run(100);
    c.bench.reset(16);
    c.model.reset();
    if ((c.bench.read(CAP_STATUS) & 3) != 0) fail("a core reset while counting did not leave the ring idle");
    c.arm();
    c.run(200);
    c.cycle(3, trigger_pin);
    c.run(1100);
    c.settle();
    c.bench.reset(16);
    c.model.reset();
    if ((c.bench.read(CAP_STATUS) & 3) != 3) fail("a core reset let go of the frozen ring");
    c.drain("frozen through a core reset");
}

// Scenario: configuration with every flop that has no initial value at a
// random start, then the same after a core reset. Every register must read
// its reset value before the first block.
void scenario_configuration(unsigned) {
    struct Expected {
        uint32_t address, value;
        const char* name;
    };
    const Expected registers[] = {
        {HIST_STATUS, 0, "HIST_STATUS"}, {HIST_HELD_BLOCKS, 0, "HIST_HELD_BLOCKS"},
        {HIST_HELD_LAST, 0xffffffffu, "HIST_HELD_LAST"}, {HIST_ACTIVE_BLOCKS, 0, "HIST_ACTIVE_BLOCKS"},
        {HIST_HOLDS, 0, "HIST_HOLDS"}, {EV_STATUS, 0, "EV_STATUS"}, {CAP_CONFIG, 0xf, "CAP_CONFIG"},
        {CAP_POST, 8192, "CAP_POST"}, {CAP_STATUS, 0, "CAP_STATUS"}, {CAP_DONE, 0, "CAP_DONE"},
        {CAP_MISSED, 0, "CAP_MISSED"}};
    constexpr int SEEDS = 24;
    unsigned wrong = 0;
    Verilated::randReset(2);
    for (int seed = 1; seed <= SEEDS; ++seed) {
        Verilated::randSeed(seed);
        Bench bench(550, 1050);
        for (int pass = 0; pass < 2; ++pass) {
            for (const Expected& r : registers) {
                uint32_t value = bench.read(r.address);
                if (value != r.value) {
                    char text[160];
                    std::snprintf(text, sizeof text, "seed %d, %s: %s reads 0x%08x, reset value 0x%08x", seed,
                                  pass ? "after a core reset" : "after configuration", r.name, value, r.value);
                    fail(text);
                    ++wrong;
                }
            }
            bench.reset(16);
            bench.idle(4);
        }
    }
    Verilated::randReset(0);
    std::printf("configuration: %u wrong register reads in %d random starts\n", wrong, SEEDS);
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::string scenario = "all";
    unsigned plant = ~0u;
    for (int i = 1; i < argc; ++i) {
        if (std::strncmp(argv[i], "--scenario=", 11) == 0) scenario = argv[i] + 11;
        if (std::strncmp(argv[i], "--plant=", 8) == 0) plant = static_cast<unsigned>(std::atoi(argv[i] + 8));
    }
    struct Entry {
        const char* name;
        void (*run)(unsigned);
    } entries[] = {{"blocks", scenario_blocks}, {"tags", scenario_tags}, {"saturation", scenario_saturation}, {"reset", scenario_reset}, {"short", scenario_short},
                   {"vector_saturation", scenario_vector_saturation}, {"stalls", scenario_stalls},
                   {"capture", scenario_capture}, {"configuration", scenario_configuration}};
    bool ran = false;
    for (const Entry& e : entries) {
        if (scenario != "all" && scenario != e.name) continue;
        int before = failures;
        e.run(plant);
        std::printf("%s: %s\n", e.name, failures == before ? "pass" : "FAIL");
        ran = true;
    }
    if (!ran) {
        std::printf("FAIL: no scenario %s\n", scenario.c_str());
        return 1;
    }
    return failures ? 1 : 0;
}
