// Unit testbench of analyzer_core: drives the core stream with symbols from the
// model's stimulus and compares the result stream word for word, and the
// cumulative counters, with the model's fixed receiver and record writer.
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "Vanalyzer_core.h"
#include "samodel/samodel.hpp"
#include "verilated.h"

namespace {

using samodel::BlockStimulus;
using samodel::Case;
using samodel::Mode;
using samodel::PolarizationResult;

constexpr unsigned block_symbols = BENCH_BLOCK_SYMBOLS;

// The core takes its clock enable as 15 equal copies
constexpr uint16_t ALL_CE_COPIES = 0x7fff;

// How the bench delivers one block to the core
enum class Delivery { valid, void_full, void_short, void_empty, reset_inside };

struct BlockPlan {
    Delivery delivery = Delivery::valid;
    unsigned cause = 0;         // void cause for the void deliveries
    unsigned symbols = 0;       // symbols sent (void_short and reset_inside)
    uint32_t index = 0;         // block index given with block_end
    uint32_t phase_ctrl = 0;    // PHASE_CTRL at the block's first symbol
    unsigned gap = 0;           // core cycles after the block, lanes invalid
    bool wait_for_records = false;  // before this block, wait until every record so far is out
    bool dropped = false;           // a core reset comes before its verdict
    unsigned bubble_at = 0;         // a cycle without symbols before this symbol (0: none)
};

struct Scenario {
    std::string name;
    Case stimulus;
    double stall = 0.0;  // probability of a cycle with ce low
    std::function<void(std::vector<BlockPlan>&, samodel::Random&)> plan;
    unsigned expected_flags = 0;  // error_flags the core must end with
    bool flags_only = false;      // check the flags, not the records
};

struct Expected {
    std::vector<uint32_t> words;
    std::vector<bool> last;
    std::array<uint64_t, 16> totals{};  // p*8 + t*2 + e
    uint32_t valid_blocks = 0, void_blocks = 0;
    std::array<uint32_t, 2> slips{};
};

void append_record(Expected& e, const std::vector<uint32_t>& words) {
    // records are 2 words except the block record, which ends a group
    size_t i = 0;
    while (i < words.size()) {
        size_t length = ((words[i] >> 24) == 0xb1) ? samodel::block_record_words : 2;
        for (size_t n = 0; n < length; ++n) {
            e.words.push_back(words[i + n]);
            e.last.push_back(n + 1 == length);
        }
        i += length;
    }
}

void count_block(Expected& e, const PolarizationResult& x, const PolarizationResult& y) {
    const PolarizationResult* r[2] = {&x, &y};
    for (unsigned p = 0; p < 2; ++p) {
        for (unsigned t = 0; t < 4; ++t) {
            e.totals[p * 8 + t * 2] += r[p]->tributary[t].bits;
            e.totals[p * 8 + t * 2 + 1] += r[p]->tributary[t].errors;
        }
        e.slips[p] += static_cast<uint32_t>(r[p]->slips.size());
    }
    ++e.valid_blocks;
}

class Bench {
public:
    explicit Bench(uint64_t seed, bool estimate_check = true) : random_(seed) {
        context_ = std::make_unique<VerilatedContext>();
        const char* args[] = {"chain_bench", "+no_estimate_check"};
        context_->commandArgs(estimate_check ? 1 : 2, args);
        core_ = std::make_unique<Vanalyzer_core>(context_.get());
        idle_inputs();
        reset_line(1);
        for (int i = 0; i < 4; ++i) tick();
        reset_line(0);
        tick();
    }

    ~Bench() { core_->final(); }

    void tick() {
        core_->clk = 0;
        core_->eval();
        core_->clk = 1;
        core_->eval();
        if (core_->res_valid) {
            words_.push_back(core_->res_data);
            lasts_.push_back(core_->res_last);
        }
        core_->counter_clear = 0;
        ++cycle_;
    }

    // A cycle with ce low carries random values that the core must ignore
    void stall_cycle() {
        core_->ce_copies = 0;
        core_->lane_valid = random_.next() & 7;
        core_->block_start = random_.next() & 1;
        core_->block_end = random_.next() & 1;
        core_->block_void = random_.next() & 1;
        core_->void_cause = random_.next() & 15;
        core_->block_index = static_cast<uint32_t>(random_.next());
        core_->x_lanes = random_.next() & 0xffffffffffffull;
        core_->y_lanes = random_.next() & 0xffffffffffffull;
        tick();
    }

    void idle_inputs() {
        core_->ce_copies = ALL_CE_COPIES;
        core_->lane_valid = 0;
        core_->block_start = 0;
        core_->block_end = 0;
        core_->block_void = 0;
        core_->void_cause = 0;
        core_->block_index = 0;
        core_->x_lanes = 0;
        core_->y_lanes = 0;
    }

    void maybe_stall(double p) {
        while (p > 0.0 && random_.uniform() < p) stall_cycle();
    }

    void send_block(const BlockStimulus& b, const BlockPlan& plan, double stall) {
        core_->phase_ctrl = plan.phase_ctrl;
        unsigned n = plan.symbols;
        if (plan.delivery == Delivery::void_empty) {
            maybe_stall(stall);
            idle_inputs();
            core_->block_end = 1;
            core_->block_void = 1;
            core_->void_cause = plan.cause;
            core_->block_index = plan.index;
            tick();
            return;
        }
        for (unsigned k = 0; k < n; k += 3) {
            maybe_stall(stall);
            if (plan.bubble_at != 0 && k == plan.bubble_at) {
                idle_inputs();
                tick();
            }
            idle_inputs();
            core_->block_start = k == 0;
            uint64_t x = 0, y = 0;
            unsigned valid = 0;
            for (unsigned l = 0; l < 3 && k + l < n; ++l) {
                valid |= 1u << l;
                x |= uint64_t{symbol_word(b.x[k + l])} << (16 * l);
                y |= uint64_t{symbol_word(b.y[k + l])} << (16 * l);
            }
            core_->lane_valid = valid;
            core_->x_lanes = x;
            core_->y_lanes = y;
            if (k + 3 >= n && plan.delivery != Delivery::reset_inside) {
                core_->block_end = 1;
                core_->block_void = plan.delivery != Delivery::valid;
                core_->void_cause = plan.delivery == Delivery::valid ? 0 : plan.cause;
                core_->block_index = plan.index;
            }
            tick();
        }
    }

    void gap(unsigned cycles, double stall) {
        for (unsigned i = 0; i < cycles; ++i) {
            maybe_stall(stall);
            idle_inputs();
            tick();
        }
    }

    // The core reset and its copies for the two chains
    void reset_line(bool high) {
        core_->rst = high;
        core_->chain_rst = high ? 3 : 0;
    }

    void core_reset() {
        reset_line(1);
        idle_inputs();
        tick();
        tick();
        reset_line(0);
    }

    void clear_counters() { core_->counter_clear = 1; }

    // Runs with invalid lanes until count words are out or the limit passes
    bool drain(size_t count, unsigned limit) {
        unsigned quiet = 0;
        while (words_.size() < count && quiet < limit) {
            idle_inputs();
            size_t before = words_.size();
            tick();
            quiet = words_.size() == before ? quiet + 1 : 0;
        }
        // a few more cycles show any extra words
        for (unsigned i = 0; i < 64; ++i) {
            idle_inputs();
            tick();
        }
        return words_.size() >= count;
    }

    uint64_t read_counter(unsigned address) {
        idle_inputs();
        core_->counter_address = address;
        tick();
        return core_->counter_data;
    }

    const std::vector<uint32_t>& words() const { return words_; }
    const std::vector<bool>& lasts() const { return lasts_; }
    unsigned error_flags() const { return core_->error_flags; }
    uint64_t cycles() const { return cycle_; }
    samodel::Random& random() { return random_; }

private:
    static uint16_t symbol_word(samodel::IQ s) {
        return static_cast<uint16_t>((static_cast<uint8_t>(s.i) << 8) | static_cast<uint8_t>(s.q));
    }

    samodel::Random random_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vanalyzer_core> core_;
    std::vector<uint32_t> words_;
    std::vector<bool> lasts_;
    uint64_t cycle_ = 0;
};

Case base_case(const std::string& name, uint64_t seed, unsigned blocks) {
    Case c;
    c.name = name;
    c.seed = seed;
    c.blocks = blocks;
    c.block_symbols = block_symbols;
    c.linewidth = 1e-5;
    return c;
}

// A block that the input voids as too short after the given symbols
void too_short(BlockPlan& plan, unsigned symbols) {
    plan.delivery = Delivery::void_short;
    plan.cause = 4;
    plan.symbols = symbols;
    plan.index = samodel::no_block_index;
}

uint32_t control(const Case& c, unsigned phases, unsigned window) {
    Mode m = c.mode;
    m.phases = phases;
    m.window = window;
    return m.control();
}

std::vector<Scenario> scenarios() {
    std::vector<Scenario> list;

    // 16-QAM, differential, noise and frequency offset
    {
        Case c = base_case("qam16_diff", 11, 5);
        c.esn0_db = 17.0;
        c.freq_offset = 3e-4;
        list.push_back({c.name, c, 0.0, nullptr});
    }

    // 16-QAM, non-differential, a quarter-turn rotation and slips, 8 test phases
    {
        Case c = base_case("qam16_rotation_slips", 12, 5);
        c.mode.differential = false;
        c.mode.phases = 8;
        c.rotation = 1;
        c.esn0_db = 20.0;
        c.freq_offset = -1.5e-4;
        c.slips = {{1, 700, 1}, {2, 2000, 2}, {3, 4000, 3}, {4, 3500, 1}};
        list.push_back({c.name, c, 0.0, nullptr});
    }

    // QPSK, differential, noisy, window 33
    {
        Case c = base_case("qpsk_diff", 13, 5);
        c.mode.qam16 = false;
        c.mode.window = 33;
        c.esn0_db = 9.0;
        c.freq_offset = 6e-4;
        c.slips = {{2, 1500, 2}};
        list.push_back({c.name, c, 0.0, nullptr});
    }

    // QPSK, non-differential, rotated by three quarters, slips, 4 test phases, window 15
    {
        Case c = base_case("qpsk_rotation_slips", 14, 5);
        c.mode.qam16 = false;
        c.mode.differential = false;
        c.mode.phases = 4;
        c.mode.window = 15;
        c.rotation = 3;
        c.esn0_db = 12.0;
        c.slips = {{1, 100, 1}, {1, 3000, 3}, {3, 4090, 2}, {4, 60, 1}};
        list.push_back({c.name, c, 0.0, nullptr});
    }

    // Slips near both block edges and late in the block, random stalls,
    // and void blocks of every kind in between
    {
        Case c = base_case("stalls_voids", 15, 8);
        c.esn0_db = 19.0;
        c.freq_offset = 1e-4;
        c.slips = {{0, 3900, 1}, {2, 4095, 2}, {3, 40, 1}, {3, 4087, 2}, {5, 4080, 3}, {6, 2000, 1}, {6, 2010, 1}};
        list.push_back({c.name, c, 0.3, [](std::vector<BlockPlan>& plans, samodel::Random& random) {
            plans[1].delivery = Delivery::void_full;
            plans[1].cause = 1;
            too_short(plans[4], 1000);
            plans[7].delivery = Delivery::void_empty;
            plans[7].cause = 15;
            for (auto& p : plans) p.gap = static_cast<unsigned>(random.below(40));
        }});
    }

    // Window and test phases change every block, blocks back to back
    {
        Case c = base_case("mode_changes", 16, 8);
        c.esn0_db = 18.0;
        c.freq_offset = 2e-4;
        c.slips = {{3, 2222, 1}};
        list.push_back({c.name, c, 0.1, [c](std::vector<BlockPlan>& plans, samodel::Random&) {
            const unsigned windows[8] = {63, 9, 33, 63, 15, 9, 63, 33};
            const unsigned phases[8] = {16, 4, 8, 16, 16, 8, 4, 16};
            for (size_t b = 0; b < plans.size(); ++b) {
                plans[b].phase_ctrl = control(c, phases[b % 8], windows[b % 8]);
                plans[b].gap = 0;
            }
        }});
    }

    // Core resets: one inside a block with nothing else pending, one inside a
    // block while the previous block still waits for its verdict (about 660
    // cycles after its end, well inside the 1,600-cycle latency, while the
    // block before that has long been written)
    {
        Case c = base_case("core_reset", 17, 7);
        c.esn0_db = 18.0;
        list.push_back({c.name, c, 0.05, [](std::vector<BlockPlan>& plans, samodel::Random&) {
            plans[2].delivery = Delivery::reset_inside;
            plans[2].symbols = 2000;
            plans[2].wait_for_records = true;
            plans[3].wait_for_records = true;
            plans[4].dropped = true;
            plans[5].delivery = Delivery::reset_inside;
            plans[5].symbols = 2000;
        }});
    }

    // More than 32 slips in one block void it with cause 14
    {
        Case c = base_case("slip_overflow", 18, 3);
        c.esn0_db = 22.0;
        for (unsigned k = 200; k < 4000; k += 110) c.slips.push_back({1, k, 1});
        list.push_back({c.name, c, 0.0, nullptr});
    }

    // A block marked valid with one symbol missing is counted as sent, and
    // raises the length flag (error_flags bit 4)
    {
        Case c = base_case("length_flag", 20, 2);
        c.esn0_db = 20.0;
        Scenario s{c.name, c, 0.0, [](std::vector<BlockPlan>& plans, samodel::Random&) {
            plans[0].symbols = block_symbols - 1;
        }};
        s.expected_flags = 0x10;
        list.push_back(s);
    }

    // Eight void blocks of three symbols back to back after a valid block: a
    // ninth block enters while eight have no record yet, so tags would be
    // reused, and the core must raise error_flags bit 5. What it then writes
    // is outside the specification, so only the flag is checked here.
    {
        Case c = base_case("tag_overrun", 21, 10);
        c.esn0_db = 20.0;
        Scenario s{c.name, c, 0.0, [](std::vector<BlockPlan>& plans, samodel::Random&) {
            plans[0].gap = 0;
            for (size_t b = 1; b <= 8; ++b) {
                plans[b].delivery = Delivery::void_short;
                plans[b].cause = 5;
                plans[b].symbols = 3;
                plans[b].index = 77;
                plans[b].gap = 0;
            }
        }};
        s.expected_flags = 0x20;
        s.flags_only = true;
        list.push_back(s);
    }

    // A cycle without symbols inside a block breaks the core stream's rule,
    // which raises error_flags bit 6; the records are then undefined
    {
        Case c = base_case("stream_gap", 22, 2);
        c.esn0_db = 20.0;
        Scenario s{c.name, c, 0.0, [](std::vector<BlockPlan>& plans, samodel::Random&) {
            plans[0].bubble_at = 300;
        }};
        s.expected_flags = 0x40;
        s.flags_only = true;
        list.push_back(s);
    }

    // Blocks that end with an open candidate of 8 or more matches, each
    // followed by a block voided before its first cycle by the X or the Y
    // side (two such blocks in a row once), then slips after kq. Block 9
    // reuses the tag of block 1 and has no slip at the k0 of block 0's
    // candidate.
    {
        Case c = base_case("void_after_end_slip", 23, 11);
        const unsigned n = block_symbols;
        c.slips = {{0, n - 10, 1}, {2, 393, 1}, {3, n - 15, 3}, {6, 500, 2}, {6, n - 8, 1}, {8, 393, 3},
                   {9, 2000, 2}, {10, n - 10, 1}};
        list.push_back({c.name, c, 0.0, [](std::vector<BlockPlan>& plans, samodel::Random&) {
            plans[1].delivery = Delivery::void_empty;
            plans[1].cause = 2;
            plans[4].delivery = Delivery::void_empty;
            plans[4].cause = 3;
            plans[5].delivery = Delivery::void_empty;
            plans[5].cause = 2;
            plans[7].delivery = Delivery::void_empty;
            plans[7].cause = 3;
        }});
    }

    // A block of 2,104 symbols whose own estimate completes, followed at the
    // minimum gap (46 core cycles) by one of 208 symbols whose partial
    // estimate is ready before the first block reaches the derotator. Both
    // are voided as too short, so the first may take the second's word.
    {
        Case c = base_case("short_after_estimate", 24, 5);
        c.freq_offset = -2.5e-4;
        c.slips = {{3, 1200, 1}};
        list.push_back({c.name, c, 0.0, [](std::vector<BlockPlan>& plans, samodel::Random&) {
            too_short(plans[1], 2104);
            too_short(plans[2], 208);
            plans[1].gap = 46;
            plans[2].gap = 46;
        }});
    }

    // Very noisy QPSK: errors, sync-lost flags and false slips
    {
        Case c = base_case("noisy", 19, 3);
        c.mode.qam16 = false;
        c.esn0_db = 4.0;
        list.push_back({c.name, c, 0.0, nullptr});
    }

    // Random mixes: mode, noise, offset, slips, stalls, gaps and void blocks
    for (uint64_t seed = 101; seed <= 106; ++seed) {
        samodel::Random random(seed);
        Case c = base_case("random_" + std::to_string(seed), seed, 6);
        c.mode.qam16 = random.below(2) == 0;
        c.mode.differential = random.below(3) != 0;
        const unsigned phase_choices[3] = {16, 8, 4};
        const unsigned window_choices[4] = {63, 33, 15, 9};
        c.mode.phases = phase_choices[random.below(3)];
        c.mode.window = window_choices[random.below(4)];
        c.rotation = static_cast<int>(random.below(4));
        c.esn0_db = (c.mode.qam16 ? 15.0 : 8.0) + 6.0 * random.uniform();
        c.freq_offset = (random.uniform() - 0.5) * 2e-3;
        unsigned slips = static_cast<unsigned>(random.below(6));
        for (unsigned n = 0; n < slips; ++n)
            c.slips.push_back({static_cast<unsigned>(random.below(6)), static_cast<unsigned>(random.below(block_symbols)),
                               1 + static_cast<int>(random.below(3))});
        double stall = 0.4 * random.uniform();
        list.push_back({c.name, c, stall, [](std::vector<BlockPlan>& plans, samodel::Random& r) {
            for (auto& p : plans) {
                p.gap = static_cast<unsigned>(r.below(60));
                unsigned pick = static_cast<unsigned>(r.below(10));
                if (pick == 0) {
                    p.delivery = Delivery::void_full;
                    p.cause = 1 + static_cast<unsigned>(r.below(12));
                } else if (pick == 1) {
                    p.delivery = Delivery::void_short;
                    p.cause = 4;
                    p.symbols = 1 + static_cast<unsigned>(r.below(block_symbols - 1));
                } else if (pick == 2) {
                    p.delivery = Delivery::void_empty;
                    p.cause = 12;
                }
            }
        }});
    }

    return list;
}

long flip_expected_word = -1;  // +flip_expected_word=N: the bench's own self-test

bool run(const Scenario& s) {
    std::printf("%s: ", s.name.c_str());
    std::fflush(stdout);
    Bench bench(s.stimulus.seed * 7919u + 1, !s.flags_only);

    // Plan every block
    std::vector<BlockPlan> plans(s.stimulus.blocks);
    for (size_t b = 0; b < plans.size(); ++b) {
        plans[b].symbols = block_symbols;
        plans[b].index = 1000u + static_cast<uint32_t>(b);
        plans[b].phase_ctrl = s.stimulus.mode.control();
        plans[b].gap = 20;
    }
    if (s.plan) s.plan(plans, bench.random());

    samodel::Stimulus stimulus(s.stimulus);
    Expected expected;
    bool reset_pending = false;
    bool cleared = false;

    for (size_t b = 0; b < plans.size(); ++b) {
        BlockStimulus block;
        if (!stimulus.next(block)) {
            std::printf("stimulus ended early\n");
            return false;
        }
        const BlockPlan& plan = plans[b];

        if (plan.wait_for_records) {
            if (!bench.drain(expected.words.size(), 4000)) {
                std::printf("FAIL: records before block %zu did not come out (%zu of %zu words)\n", b,
                            bench.words().size(), expected.words.size());
                for (size_t i = 0; i < bench.words().size(); ++i)
                    std::printf("    %4zu  %08x  %08x\n", i, bench.words()[i], expected.words[i]);
                return false;
            }
        }

        // A clear in mid-run: the counters restart from the blocks after it
        if (!cleared && b == plans.size() / 2 && s.name == "qam16_diff") {
            if (!bench.drain(expected.words.size(), 4000)) {
                std::printf("FAIL: records before the clear did not come out\n");
                return false;
            }
            bench.clear_counters();
            expected.totals = {};
            expected.valid_blocks = expected.void_blocks = 0;
            expected.slips = {};
            cleared = true;
        }

        bench.send_block(block, plan, s.stall);

        switch (plan.dropped ? Delivery::reset_inside : plan.delivery) {
            case Delivery::valid: {
                Mode mode = Mode::from_control(plan.phase_ctrl);
                std::vector<samodel::IQ> sent_x(block.x.begin(), block.x.begin() + plan.symbols);
                std::vector<samodel::IQ> sent_y(block.y.begin(), block.y.begin() + plan.symbols);
                PolarizationResult x = samodel::FixedReceiver(mode).run(sent_x);
                PolarizationResult y = samodel::FixedReceiver(mode).run(sent_y);
                append_record(expected, samodel::committed_block_records(plan.index, mode, x, y));
                if (x.slip_overflow || y.slip_overflow) ++expected.void_blocks;
                else count_block(expected, x, y);
                break;
            }
            case Delivery::void_full:
            case Delivery::void_short:
            case Delivery::void_empty: {
                auto v = samodel::void_record(static_cast<samodel::VoidCause>(plan.cause), plan.index);
                append_record(expected, {v[0], v[1]});
                ++expected.void_blocks;
                break;
            }
            case Delivery::reset_inside: {
                if (plan.delivery == Delivery::reset_inside) {
                    bench.core_reset();
                    reset_pending = true;
                }
                break;
            }
        }
        if (reset_pending) {
            auto v = samodel::void_record(samodel::VoidCause::core_reset, samodel::no_block_index);
            append_record(expected, {v[0], v[1]});
            ++expected.void_blocks;
            reset_pending = false;
        }
        bench.gap(plan.gap, s.stall);
    }

    bench.drain(expected.words.size(), 4000);
    if (flip_expected_word >= 0 && static_cast<size_t>(flip_expected_word) < expected.words.size())
        expected.words[static_cast<size_t>(flip_expected_word)] ^= 1u;

    // Result stream
    bool pass = true;
    if (s.flags_only) {
        if (bench.error_flags() != s.expected_flags) {
            std::printf("FAIL: error flags %x, expected %x\n", bench.error_flags(), s.expected_flags);
            return false;
        }
        std::printf("pass, error flags %x as expected\n", bench.error_flags());
        return true;
    }
    const auto& got = bench.words();
    size_t n = std::min(got.size(), expected.words.size());
    for (size_t i = 0; i < n && pass; ++i) {
        if (got[i] != expected.words[i] || bench.lasts()[i] != expected.last[i]) {
            std::printf("FAIL: word %zu is %08x%s, model %08x%s\n", i, got[i], bench.lasts()[i] ? " last" : "",
                        expected.words[i], expected.last[i] ? " last" : "");
            for (size_t j = (i > 4 ? i - 4 : 0); j < std::min(n, i + 6); ++j)
                std::printf("    %4zu  %08x  %08x\n", j, got[j], expected.words[j]);
            pass = false;
        }
    }
    if (pass && got.size() != expected.words.size()) {
        std::printf("FAIL: %zu words, model %zu\n", got.size(), expected.words.size());
        pass = false;
    }

    // Cumulative counters
    for (unsigned a = 0; a < 16 && pass; ++a) {
        uint64_t value = bench.read_counter(a);
        if (value != expected.totals[a]) {
            std::printf("FAIL: counter %u is %llu, model %llu\n", a, static_cast<unsigned long long>(value),
                        static_cast<unsigned long long>(expected.totals[a]));
            pass = false;
        }
    }
    const uint32_t counts[4] = {expected.valid_blocks, expected.void_blocks, expected.slips[0], expected.slips[1]};
    for (unsigned a = 0; a < 4 && pass; ++a) {
        uint64_t value = bench.read_counter(0x10 + a);
        if (value != counts[a]) {
            std::printf("FAIL: count 0x%x is %llu, model %u\n", 0x10 + a, static_cast<unsigned long long>(value),
                        counts[a]);
            pass = false;
        }
    }

    if (pass && bench.error_flags() != s.expected_flags) {
        std::printf("FAIL: error flags %x, expected %x\n", bench.error_flags(), s.expected_flags);
        pass = false;
    }

    if (pass) {
        uint64_t bits = 0, errors = 0;
        for (unsigned a = 0; a < 16; a += 2) {
            bits += expected.totals[a];
            errors += expected.totals[a + 1];
        }
        std::printf("pass, %zu words, %u valid and %u void blocks, %llu bits, %llu errors, %u+%u slips, %llu cycles\n",
                    got.size(), expected.valid_blocks, expected.void_blocks, static_cast<unsigned long long>(bits),
                    static_cast<unsigned long long>(errors), expected.slips[0], expected.slips[1],
                    static_cast<unsigned long long>(bench.cycles()));
    }
    return pass;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::string only;
    for (int i = 1; i < argc; ++i) {
        std::string a = argv[i];
        if (a.rfind("--scenario=", 0) == 0) only = a.substr(11);
        if (a.rfind("+flip_expected_word=", 0) == 0) flip_expected_word = std::stol(a.substr(20));
    }

    unsigned failed = 0, ran = 0;
    for (const auto& s : scenarios()) {
        if (!only.empty() && s.name != only) continue;
        ++ran;
        if (!run(s)) ++failed;
    }
    if (ran == 0) {
        std::printf("no scenario named %s\n", only.c_str());
        return 2;
    }
    std::printf("chain-unit: %u of %u scenarios passed\n", ran - failed, ran);
    return failed ? 1 : 0;
}
