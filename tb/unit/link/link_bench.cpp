// Unit bench of link_rx: a front end drives the pins in picoseconds through the
// ECP5 primitive models, and the core stream is checked block by block.
//
// usage: link_bench SCENARIO [SEED]
#include <verilated.h>

#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <type_traits>
#include <vector>

#include "Vlink_rx.h"
#if VM_TRACE
#include <verilated_fst_c.h>
#endif
#include "Vlink_rx___024root.h"

#ifndef LINK_BLOCK_SYMBOLS
#define LINK_BLOCK_SYMBOLS 4096
#endif

namespace {

constexpr unsigned block_symbols = LINK_BLOCK_SYMBOLS;
constexpr unsigned block_cycles = block_symbols / 2;
constexpr unsigned pair_count = 17;  // X0..X7, frame, Y0..Y7
constexpr unsigned frame_pair = 8;
constexpr uint64_t bit_ps = 2000;
constexpr uint64_t link_ps = 4 * bit_ps;
constexpr uint64_t core_half_ps[2] = {5555, 5556};  // 90 MHz

uint32_t mix(uint64_t x) {
    x ^= x >> 33;
    x *= 0xff51afd7ed558ccdULL;
    x ^= x >> 33;
    x *= 0xc4ceb9fe1a85ec53ULL;
    x ^= x >> 33;
    return static_cast<uint32_t>(x);
}

uint16_t symbol(uint32_t block, uint32_t k, unsigned pol) {
    return static_cast<uint16_t>(mix((uint64_t(block) << 20) ^ (uint64_t(k) << 1) ^ pol ^ 0x5a5a0000000ULL));
}

uint16_t crc16(uint32_t index) {
    uint16_t crc = 0xffff;
    for (int i = 31; i >= 0; --i) {
        bool bit = ((crc >> 15) ^ (index >> i)) & 1u;
        crc = static_cast<uint16_t>(crc << 1);
        if (bit) crc ^= 0x1021;
    }
    return crc;
}

// One link cycle on every pair, t0 in bit 3
using Cycle = std::array<uint8_t, pair_count>;

struct BlockPlan {
    uint32_t index;
    unsigned symbols = block_symbols;
    bool crc_error = false;
    int missing_pair = -1;
    uint64_t start_cycle = 0;  // start-of-block cycle
};

// Front end: the link stream as a list of cycles
class FrontEnd {
public:
    void training(unsigned cycles) {
        Cycle c;
        c.fill(0x3);
        for (unsigned i = 0; i < cycles; ++i) cycles_.push_back(c);
    }

    void block(BlockPlan plan) {
        Cycle sob;
        sob.fill(0x5);
        if (plan.missing_pair >= 0) sob[plan.missing_pair] = 0x3;
        plan.start_cycle = cycles_.size();
        cycles_.push_back(sob);
        uint64_t header = (uint64_t(0xB5A3) << 48) | (uint64_t(plan.index) << 16) |
                          (crc16(plan.index) ^ (plan.crc_error ? 1u : 0u));
        for (unsigned w = 0; w < plan.symbols / 2; ++w) {
            Cycle c{};
            for (unsigned pol = 0; pol < 2; ++pol) {
                uint16_t s0 = symbol(plan.index, 2 * w, pol), s1 = symbol(plan.index, 2 * w + 1, pol);
                for (unsigned p = 0; p < 8; ++p) {
                    unsigned component = p < 4 ? 8 : 0;  // I in the upper byte
                    unsigned b = 2 * (p % 4);
                    auto bit = [&](uint16_t s, unsigned n) { return (s >> (component + n)) & 1u; };
                    c[pol ? 9 + p : p] = static_cast<uint8_t>((bit(s0, b) << 3) | (bit(s0, b + 1) << 2) |
                                                              (bit(s1, b) << 1) | bit(s1, b + 1));
                }
            }
            c[frame_pair] = w < 16 ? static_cast<uint8_t>((header >> (60 - 4 * w)) & 0xf) : 0;
            cycles_.push_back(c);
        }
        blocks_.push_back(plan);
    }

    uint8_t bit(unsigned pair, uint64_t b) const {
        uint64_t cycle = b / 4;
        if (cycle >= cycles_.size()) return (0x3 >> (3 - b % 4)) & 1u;
        return (cycles_[cycle][pair] >> (3 - b % 4)) & 1u;
    }

    uint64_t size() const { return cycles_.size(); }
    const std::vector<BlockPlan>& blocks() const { return blocks_; }
    const BlockPlan* find(uint32_t index) const {
        for (const auto& b : blocks_)
            if (b.index == index) return &b;
        return nullptr;
    }

private:
    std::vector<Cycle> cycles_;
    std::vector<BlockPlan> blocks_;
};

// Expected outcome of one record
struct Expect {
    bool valid;
    unsigned cause;      // void cause, or a set of causes as a bit mask when several are allowed
    int64_t index;       // -1: 0xFFFFFFFF; -2: not checked
    uint32_t block;      // block sent
};

struct Window {
    uint64_t from, to;  // picoseconds
};

struct Scenario {
    std::string name;
    uint64_t seed = 1;
    std::array<double, pair_count> skew_ps{};
    double jitter_ps = 15.0;
    uint64_t lock_ps = 100;
    std::vector<Window> unlock;
    std::vector<Window> reset_l, reset_r, reset_core;
    std::vector<Window> lost_l, lost_r;
    double stall = 0.0;
    std::vector<Expect> expect;
    // Leading records allowed to be void with one of these causes before the
    // expected list starts (training from gaps)
    unsigned leading_void_mask = 0;
    unsigned leading_void_max = 0;
    uint64_t end_cycle = 0;  // link cycles to run past the stream
    // Pairs whose longest run must end at tap 127 or start at tap 0 in the
    // first sweep (pair numbers as in skew_ps), -1 for none
    std::array<int, 2> edge_top{-1, -1};
    std::array<int, 2> edge_bottom{-1, -1};
};

struct Record {
    bool void_block;
    unsigned cause;
    uint32_t index;
    std::vector<uint16_t> x, y;
    uint64_t time;
};

class Bench {
public:
    Bench(const Scenario& s, const FrontEnd& fe) : s_(s), fe_(fe), rng_(s.seed) {
        context_ = std::make_unique<VerilatedContext>();
        context_->randSeed(static_cast<int>(s.seed));
        top_ = std::make_unique<Vlink_rx>(context_.get());
        std::uniform_int_distribution<int> phase(0, 999);
        clock_phase_l_ = 2 * phase(rng_);
        clock_phase_r_ = 2 * phase(rng_);
        core_phase_ = 2 * phase(rng_);
        stream_start_ = 20000 + 2 * phase(rng_) + 1;  // odd, so no data edge meets a clock edge
        for (unsigned p = 0; p < pair_count; ++p) {
            drivers_[p].bit = 0;
            drivers_[p].level = 0;
            schedule(p);
        }
    }

    int run();
    const std::vector<Record>& records() const { return records_; }
    // Divided-clock cycle (count of rising edges) in which a side's trainer
    // raised its n-th start, and whether a start met the first cycle after a reset
    uint64_t start_cycle(unsigned side, size_t n) const { return n < starts_[side].size() ? starts_[side][n] : 0; }
    bool start_after_reset(unsigned side) const { return start_after_reset_[side]; }

    uint64_t sclk_time(uint64_t cycle, uint64_t phase) const { return phase + cycle * link_ps; }

private:
    struct Driver {
        uint64_t bit = 0;
        uint64_t time = 0;
        uint8_t level = 0;
        uint8_t next_level = 0;
    };

    void schedule(unsigned p) {
        // Next bit boundary at which this pair's level changes
        Driver& d = drivers_[p];
        std::normal_distribution<double> jitter(0.0, s_.jitter_ps);
        for (;;) {
            uint8_t value = fe_.bit(p, d.bit);
            if (value != d.level || d.bit == 0) {
                double j = std::clamp(jitter(rng_), -4 * s_.jitter_ps, 4 * s_.jitter_ps);
                int64_t t = static_cast<int64_t>(stream_start_ + d.bit * bit_ps + s_.skew_ps[p] + j);
                d.time = static_cast<uint64_t>(t | 1);
                d.next_level = value;
                ++d.bit;
                return;
            }
            ++d.bit;
            if (d.bit > 4 * (fe_.size() + 8)) {
                d.time = UINT64_MAX;
                return;
            }
        }
    }

    static bool inside(const std::vector<Window>& w, uint64_t t) {
        for (const auto& x : w)
            if (t >= x.from && t < x.to) return true;
        return false;
    }

    void on_core_rise();

    const Scenario& s_;
    const FrontEnd& fe_;
    std::mt19937_64 rng_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vlink_rx> top_;
    std::array<Driver, pair_count> drivers_{};
    uint64_t clock_phase_l_, clock_phase_r_, core_phase_, stream_start_;
    uint64_t next_eclk_l_ = 0, next_eclk_r_ = 0, next_core_ = 0;
    unsigned eclk_count_l_ = 0, eclk_count_r_ = 0, core_count_ = 0;

    // Checker state
    std::vector<Record> records_;
    Record current_{};
    bool in_block_ = false;
    bool started_ = false;
    unsigned errors_ = 0;
    std::array<std::vector<uint64_t>, 2> starts_;
    std::array<bool, 2> start_after_reset_{};
    unsigned eye_checks_ = 0;
    std::array<bool, 2> edge_top_seen_{}, edge_bottom_seen_{};

    void check_eye(unsigned side, uint64_t now);

    void fail(const char* what, uint64_t t) {
        if (errors_ < 10) std::printf("  error at %.3f us: %s\n", t / 1e6, what);
        ++errors_;
    }
};

// Bits lsb to lsb + n - 1 of a Verilator value of any width
template <typename T>
uint64_t field(const T& v, unsigned lsb, unsigned n) {
    if constexpr (std::is_integral_v<T>) {
        return (static_cast<uint64_t>(v) >> lsb) & ((uint64_t{1} << n) - 1);
    } else {
        uint64_t r = 0;
        for (unsigned i = 0; i < n; ++i) r |= uint64_t((v[(lsb + i) / 32] >> ((lsb + i) % 32)) & 1u) << i;
        return r;
    }
}

// When a scan ends, every swept pair's centre, width and word must follow the
// longest-run rule on the pass bits that its sweep wrote into the eye memory
template <typename Centre, typename Width, typename Slip, typename Memory>
unsigned compare_eye(const Centre& centre, const Width& width, const Slip& slip, uint32_t swept,
                     const Memory& memory, unsigned pairs, int top, int bottom, bool& top_seen,
                     bool& bottom_seen, std::string& what) {
    unsigned wrong = 0;
    for (unsigned p = 0; p < pairs; ++p) {
        if (!(swept >> p & 1u)) continue;
        unsigned best = 0, best_start = 0, best_slip = 0, run = 0, start = 0, rotation = 0;
        for (unsigned t = 0; t < 128; ++t) {
            uint32_t entry = memory[t] >> (3 * p);
            if (!(entry & 4u)) {
                run = 0;
                continue;
            }
            if (run == 0 || (entry & 3u) != rotation) {
                run = 0;
                start = t;
                rotation = entry & 3u;
            }
            if (++run > best) {
                best = run;
                best_start = start;
                best_slip = rotation;
            }
        }
        if (static_cast<int>(p) == top && best_start + best == 128) top_seen = true;
        if (static_cast<int>(p) == bottom && best_start == 0 && best > 0) bottom_seen = true;
        unsigned c = static_cast<unsigned>(field(centre, 7 * p, 7));
        unsigned w = static_cast<unsigned>(field(width, 8 * p, 8));
        unsigned r = static_cast<unsigned>(field(slip, 2 * p, 2));
        if (w != best || (best && (c != best_start + best / 2 || r != best_slip))) {
            char line[160];
            std::snprintf(line, sizeof line, "pair %u centre %u width %u word %u, the eye memory gives %u %u %u; ", p,
                          c, w, r, best_start + best / 2, best, best_slip);
            what += line;
            ++wrong;
        }
    }
    return wrong;
}

void Bench::check_eye(unsigned side, uint64_t now) {
    auto* root = top_->rootp;
    std::string what;
    unsigned wrong;
    if (side == 0)
        wrong = compare_eye(root->link_rx__DOT__u_train_l__DOT__centre, root->link_rx__DOT__u_train_l__DOT__width,
                            root->link_rx__DOT__u_train_l__DOT__slip, root->link_rx__DOT__u_train_l__DOT__swept,
                            root->link_rx__DOT__u_train_l__DOT__u_eye__DOT__memory, 9, s_.edge_top[0],
                            s_.edge_bottom[0], edge_top_seen_[0], edge_bottom_seen_[0], what);
    else
        wrong = compare_eye(root->link_rx__DOT__u_train_r__DOT__centre, root->link_rx__DOT__u_train_r__DOT__width,
                            root->link_rx__DOT__u_train_r__DOT__slip, root->link_rx__DOT__u_train_r__DOT__swept,
                            root->link_rx__DOT__u_train_r__DOT__u_eye__DOT__memory, 8, s_.edge_top[1],
                            s_.edge_bottom[1], edge_top_seen_[1], edge_bottom_seen_[1], what);
    ++eye_checks_;
    if (wrong) fail((std::string(side ? "right" : "left") + " eye scan: " + what).c_str(), now);
}

void Bench::on_core_rise() {
    auto& t = *top_;
    uint64_t now = context_->time();
    if (t.rst_core) {
        in_block_ = false;
        return;
    }
    bool ce = t.ce, start = t.block_start, end = t.block_end, vd = t.block_void;
    unsigned lanes = t.lane_valid;

    // Outside a block the chain drains: ce stays high with no valid lane
    if (!in_block_ && !ce && started_) fail("ce low outside a block", now);
    if (!ce) {
        if (start || end || lanes) fail("strobe with ce low", now);
        return;
    }
    started_ = true;
    if (start) {
        if (in_block_) fail("block_start inside a block", now);
        if (lanes != 7) fail("block_start without three lanes", now);
        in_block_ = true;
        current_ = Record{};
    }
    if (lanes != 0 && lanes != 1 && lanes != 3 && lanes != 7) fail("lanes not contiguous from lane 0", now);
    if (lanes && !in_block_) fail("valid lane outside a block", now);
    for (unsigned l = 0; l < 3; ++l) {
        if (!(lanes >> l & 1u)) continue;
        uint64_t xl = t.x_lanes, yl = t.y_lanes;
        current_.x.push_back(static_cast<uint16_t>(xl >> (16 * l)));
        current_.y.push_back(static_cast<uint16_t>(yl >> (16 * l)));
    }
    if (end) {
        if (vd && lanes) fail("void block_end with valid lanes", now);
        if (!vd && lanes != 1) fail("last cycle of a block does not hold one symbol", now);
        if (!vd && !in_block_) fail("valid block_end without block_start", now);
        current_.void_block = vd;
        current_.cause = t.void_cause;
        current_.index = t.block_index;
        current_.time = now;
        records_.push_back(current_);
        current_ = Record{};
        in_block_ = false;
    }
}

int Bench::run() {
    auto& t = *top_;
    auto* root = t.rootp;
    t.eclk_l = t.sclk_l = t.eclk_r = t.sclk_r = t.clk_core = 0;
    t.rst_link_l = t.rst_link_r = t.rst_core = 0;
    t.rst_core_fifo = 0;
    t.link_pll_locks = 0;
    t.stall = 0;
    t.lvds_x = t.lvds_y = t.lvds_frame = 0;
    t.status_select = 0;
    context_->time(0);
#if VM_TRACE
    std::unique_ptr<VerilatedFstC> trace;
    const char* trace_path = std::getenv("LINK_BENCH_TRACE");
    if (trace_path) {
        context_->traceEverOn(true);
        trace = std::make_unique<VerilatedFstC>();
        t.trace(trace.get(), 99);
        trace->open(trace_path);
    }
#endif
    t.eval();

    next_eclk_l_ = clock_phase_l_;
    next_eclk_r_ = clock_phase_r_;
    next_core_ = core_phase_;
    const uint64_t end_time = stream_start_ + (fe_.size() + s_.end_cycle) * link_ps;
    std::bernoulli_distribution stall_draw(s_.stall);
    std::array<unsigned, 2> last_mode{};
    std::array<bool, 2> last_rst{};
    std::array<uint8_t, 2> last_start{};
    std::array<uint64_t, 2> sclk_cycles{};

    while (true) {
        uint64_t next = std::min({next_eclk_l_, next_eclk_r_, next_core_});
        for (const auto& d : drivers_) next = std::min(next, d.time);
        if (t.eventsPending()) next = std::min(next, t.nextTimeSlot());
        if (next >= end_time) break;
        context_->time(next);

        // Pins
        for (unsigned p = 0; p < pair_count; ++p) {
            Driver& d = drivers_[p];
            if (d.time != next) continue;
            d.level = d.next_level;
            schedule(p);
        }
        uint8_t x = 0, y = 0;
        for (unsigned p = 0; p < 8; ++p) {
            x |= static_cast<uint8_t>(drivers_[p].level << p);
            y |= static_cast<uint8_t>(drivers_[9 + p].level << p);
        }
        t.lvds_x = x;
        t.lvds_y = y;
        t.lvds_frame = drivers_[frame_pair].level;
        t.link_pll_locks = next >= s_.lock_ps && !inside(s_.unlock, next) ? 3 : 0;

        // Link clocks: the edge clock toggles every bit, the divided clock
        // rises with every other rising edge; a lost clock holds both low
        std::array<bool, 2> rise_sclk{};
        if (next == next_eclk_l_) {
            bool lost = inside(s_.lost_l, next);
            unsigned phase = eclk_count_l_++ % 4;
            if (!lost) {
                t.eclk_l = !(phase & 1u);
                t.sclk_l = phase < 2;
                rise_sclk[0] = phase == 0;
                if (phase == 2) t.rst_link_l = inside(s_.reset_l, next);
            } else {
                t.eclk_l = 0;
                t.sclk_l = 0;
            }
            next_eclk_l_ += bit_ps;
        }
        if (next == next_eclk_r_) {
            bool lost = inside(s_.lost_r, next);
            unsigned phase = eclk_count_r_++ % 4;
            if (!lost) {
                t.eclk_r = !(phase & 1u);
                t.sclk_r = phase < 2;
                rise_sclk[1] = phase == 0;
                if (phase == 2) t.rst_link_r = inside(s_.reset_r, next);
            } else {
                t.eclk_r = 0;
                t.sclk_r = 0;
            }
            next_eclk_r_ += bit_ps;
        }
        bool rise_core = false;
        if (next == next_core_) {
            bool high = !t.clk_core;
            t.clk_core = high;
            rise_core = high;
            if (!high) {
                t.rst_core = inside(s_.reset_core, next);
                t.rst_core_fifo = t.rst_core ? 3 : 0;
                t.stall = stall_draw(rng_);
            }
            next_core_ += core_half_ps[core_count_++ & 1u];
        }

        t.eval();
#if VM_TRACE
        if (trace) trace->dump(next);
#endif

        for (unsigned side = 0; side < 2; ++side) {
            if (!rise_sclk[side]) continue;
            ++sclk_cycles[side];
            // The framer decides its words on the rule that a void mark is
            // never pending while a block is active
            bool pending = side ? root->link_rx__DOT__u_framer_y__DOT__pending : root->link_rx__DOT__u_framer_x__DOT__pending;
            bool active = side ? root->link_rx__DOT__u_framer_y__DOT__active : root->link_rx__DOT__u_framer_x__DOT__active;
            if (pending && active) fail("framer with a void mark pending inside an active block", next);
            uint8_t start = side ? root->link_rx__DOT__u_train_r__DOT__start_q : root->link_rx__DOT__u_train_l__DOT__start_q;
            bool rst = side ? t.rst_link_r : t.rst_link_l;
            if (start && !last_start[side]) starts_[side].push_back(sclk_cycles[side]);
            unsigned mode = side ? root->link_rx__DOT__u_train_r__DOT__mode : root->link_rx__DOT__u_train_l__DOT__mode;
            if (mode != last_mode[side]) {
                if (last_mode[side] == 6) check_eye(side, next);
                static const char* names[] = {"off", "search", "sweep", "centre", "align", "track", "scan", "?"};
                uint64_t line = next > stream_start_ ? (next - stream_start_) / link_ps : 0;
                const BlockPlan* in = nullptr;
                for (const auto& b : fe_.blocks())
                    if (b.start_cycle <= line) in = &b;
                if (std::getenv("LINK_BENCH_VERBOSE"))
                    std::printf("  %s side %s at %.3f us, link cycle %" PRIu64 ", after start of block %d\n",
                                side ? "right" : "left", names[mode & 7], next / 1e6, line,
                                in ? static_cast<int>(in->index) : -1);
                last_mode[side] = mode;
            }
            // The framer sees the start held before this edge, with the reset low at it
            if (last_rst[side] && !rst && last_start[side]) start_after_reset_[side] = true;
            last_start[side] = start;
            last_rst[side] = rst;
        }
        if (rise_core) on_core_rise();
    }

    std::printf("  trained %u, %zu records, status: X mode %u, Y mode %u, %u eye scans checked\n",
                static_cast<unsigned>(t.trained), records_.size(),
                static_cast<unsigned>(root->link_rx__DOT__u_train_l__DOT__mode),
                static_cast<unsigned>(root->link_rx__DOT__u_train_r__DOT__mode), eye_checks_);
    if (t.trained == 3 && eye_checks_ < 4) fail("trained with fewer than four eye scans checked", context_->time());
    for (unsigned side = 0; side < 2; ++side) {
        if (s_.edge_top[side] >= 0 && !edge_top_seen_[side]) fail("no longest run ended at tap 127", context_->time());
        if (s_.edge_bottom[side] >= 0 && !edge_bottom_seen_[side]) fail("no longest run started at tap 0", context_->time());
    }
    return static_cast<int>(errors_);
}

// Matches the records against the scenario's expectation
unsigned judge(const Scenario& s, const FrontEnd& fe, const std::vector<Record>& records) {
    unsigned errors = 0;
    if (std::getenv("LINK_BENCH_VERBOSE"))
        for (const auto& r : records)
            std::printf("  record at %.3f us: %s cause %u index 0x%08x, %zu symbols\n", r.time / 1e6,
                        r.void_block ? "void" : "valid", r.cause, r.index, r.x.size());
    auto bad = [&](const std::string& what) {
        if (errors < 12) std::printf("  error: %s\n", what.c_str());
        ++errors;
    };
    size_t r = 0;
    if (s.leading_void_max) {
        // Void records of the allowed causes, then the expected list from the
        // block after the last of them
        unsigned leading = 0;
        while (r < records.size() && records[r].void_block && (s.leading_void_mask >> records[r].cause & 1u)) {
            ++r;
            ++leading;
        }
        std::printf("  %u leading void records\n", leading);
        if (leading > s.leading_void_max) bad("training took more blocks than the bound");
        std::vector<Expect> rest;
        uint32_t first = r < records.size() ? records[r].index : 0;
        for (const auto& x : s.expect)
            if (x.block >= first) rest.push_back(x);
        if (rest.size() < 3) bad("fewer than three blocks after training");
        Scenario tail = s;
        tail.expect = rest;
        tail.leading_void_max = 0;
        std::vector<Record> after(records.begin() + static_cast<long>(r), records.end());
        return errors + judge(tail, fe, after);
    }
    for (size_t e = 0; e < s.expect.size(); ++e, ++r) {
        const Expect& x = s.expect[e];
        char what[200];
        if (r >= records.size()) {
            std::snprintf(what, sizeof what, "record for block %u missing", x.block);
            bad(what);
            continue;
        }
        const Record& rec = records[r];
        if (x.valid) {
            if (rec.void_block) {
                std::snprintf(what, sizeof what, "block %u void with cause %u, expected valid", x.block, rec.cause);
                bad(what);
                continue;
            }
            if (rec.index != x.block) {
                std::snprintf(what, sizeof what, "block %u reported index %u", x.block, rec.index);
                bad(what);
            }
            const BlockPlan* plan = fe.find(x.block);
            if (rec.x.size() != block_symbols || rec.y.size() != block_symbols || !plan) {
                std::snprintf(what, sizeof what, "block %u has %zu symbols", x.block, rec.x.size());
                bad(what);
                continue;
            }
            // LINK_BENCH_FLIP expects one wrong bit in the first block, so the
            // comparison can be seen to fail
            static const bool flip = std::getenv("LINK_BENCH_FLIP") != nullptr;
            unsigned wrong = 0;
            for (unsigned k = 0; k < block_symbols; ++k) {
                uint16_t want = symbol(x.block, k, 0) ^ (flip && e == 0 && k == 100 ? 1u : 0u);
                wrong += rec.x[k] != want || rec.y[k] != symbol(x.block, k, 1);
            }
            if (wrong) {
                std::snprintf(what, sizeof what, "block %u has %u wrong symbols", x.block, wrong);
                bad(what);
            }
        } else {
            bool cause_ok = (x.cause >> rec.cause & 1u) != 0;
            if (!rec.void_block || !cause_ok) {
                std::snprintf(what, sizeof what, "block %u: %s cause %u, expected void (causes 0x%x)", x.block,
                              rec.void_block ? "void" : "valid", rec.cause, x.cause);
                bad(what);
            } else if (x.index != -2 && rec.index != (x.index < 0 ? 0xffffffffu : static_cast<uint32_t>(x.index))) {
                std::snprintf(what, sizeof what, "void block %u reported index 0x%08x", x.block, rec.index);
                bad(what);
            }
        }
    }
    if (r < records.size()) {
        char what[120];
        std::snprintf(what, sizeof what, "%zu records more than expected", records.size() - r);
        bad(what);
    }
    return errors;
}

unsigned bit(unsigned cause) { return 1u << cause; }

// Scenarios
struct Built {
    Scenario s;
    FrontEnd fe;
};

void standard_stream(Built& b, unsigned training, unsigned blocks, std::function<void(BlockPlan&)> edit = nullptr,
                     unsigned gap = 64) {
    b.fe.training(training);
    for (unsigned n = 0; n < blocks; ++n) {
        BlockPlan plan;
        plan.index = 1000 + n;
        if (edit) edit(plan);
        b.fe.block(plan);
        b.fe.training(gap - 1);
    }
}

Expect valid(uint32_t block) { return {true, 0, -2, block}; }
Expect void_block(uint32_t block, unsigned causes, int64_t index = -1) { return {false, causes, index, block}; }

void random_skews(Built& b, std::mt19937_64& rng, double max_ps) {
    std::uniform_real_distribution<double> d(0.0, max_ps);
    for (auto& s : b.s.skew_ps) s = d(rng);
}

uint64_t cycle_time(const Built& b, uint64_t cycle) { return 20000 + cycle * link_ps; }

Built make(const std::string& name, uint64_t seed) {
    Built b;
    b.s.name = name;
    b.s.seed = seed;
    b.s.end_cycle = 3000;
    std::mt19937_64 rng(seed * 7919 + 17);
    const unsigned t0 = 4096;
    auto start_of = [&](unsigned n) { return b.fe.blocks()[n].start_cycle; };

    if (name == "initial") {
        random_skews(b, rng, 2000.0);
        standard_stream(b, t0, 5);
        for (unsigned n = 0; n < 5; ++n) b.s.expect.push_back(valid(1000 + n));
    } else if (name == "skew") {
        // Alternate pairs a whole bit period apart
        for (unsigned p = 0; p < pair_count; ++p) b.s.skew_ps[p] = p % 2 ? 2000.0 : 0.0;
        standard_stream(b, t0, 4);
        for (unsigned n = 0; n < 4; ++n) b.s.expect.push_back(valid(1000 + n));
    } else if (name == "gaps") {
        // The front end streams already; the lock comes in the middle of a block
        random_skews(b, rng, 2000.0);
        standard_stream(b, 0, 30);
        b.s.lock_ps = cycle_time(b, start_of(0) + 700);
        b.s.leading_void_mask = bit(15) | bit(12);
        b.s.leading_void_max = 24;
        for (unsigned n = 1; n < 30; ++n) b.s.expect.push_back(valid(1000 + n));
    } else if (name == "crc") {
        random_skews(b, rng, 2000.0);
        standard_stream(b, t0, 4, [](BlockPlan& p) { p.crc_error = p.index == 1001; });
        b.s.expect = {valid(1000), void_block(1001, bit(1)), valid(1002), valid(1003)};
    } else if (name == "missing") {
        random_skews(b, rng, 2000.0);
        standard_stream(b, t0, 7, [](BlockPlan& p) {
            if (p.index == 1001) p.missing_pair = 3;
            if (p.index == 1003) p.missing_pair = frame_pair;
            if (p.index == 1005) p.missing_pair = 9 + 5;
        });
        b.s.expect = {valid(1000), void_block(1001, bit(2)), valid(1002), void_block(1003, bit(2)),
                      valid(1004), void_block(1005, bit(3)), valid(1006)};
    } else if (name == "length") {
        random_skews(b, rng, 2000.0);
        standard_stream(b, t0, 5, [](BlockPlan& p) {
            if (p.index == 1001) p.symbols = block_symbols - 400;
            if (p.index == 1003) p.symbols = block_symbols + 400;
        });
        b.s.expect = {valid(1000), void_block(1001, bit(4), 1001), valid(1002), void_block(1003, bit(5), 1003),
                      valid(1004)};
    } else if (name == "reset_l" || name == "reset_r") {
        random_skews(b, rng, 2000.0);
        standard_stream(b, t0, 5);
        uint64_t at = start_of(1) + 900;
        (name == "reset_l" ? b.s.reset_l : b.s.reset_r).push_back({cycle_time(b, at), cycle_time(b, at + 40)});
        b.s.expect = {valid(1000), void_block(1001, bit(name == "reset_l" ? 9 : 10)), valid(1002), valid(1003),
                      valid(1004)};
    } else if (name == "merger") {
        // link_r reset from 4 us before the end of block 1001 to just after
        // the start of block 1002
        random_skews(b, rng, 2000.0);
        standard_stream(b, t0, 5);
        uint64_t end_1 = start_of(1) + 1 + block_cycles;
        b.s.reset_r.push_back({cycle_time(b, end_1 - 500), cycle_time(b, start_of(2) + 20)});
        b.s.expect = {valid(1000), void_block(1001, bit(10)), void_block(1002, bit(12)), valid(1003), valid(1004)};
    } else if (name == "merger_long") {
        // The same with a reset long enough for the X FIFO to overflow
        random_skews(b, rng, 2000.0);
        standard_stream(b, t0, 5);
        uint64_t end_1 = start_of(1) + 1 + block_cycles;
        b.s.reset_r.push_back({cycle_time(b, end_1 - 1500), cycle_time(b, start_of(2) + 20)});
        b.s.expect = {valid(1000), void_block(1001, bit(10)), void_block(1002, bit(12)), valid(1003), valid(1004)};
    } else if (name == "reset_core") {
        random_skews(b, rng, 2000.0);
        standard_stream(b, t0, 5);
        uint64_t at = start_of(1) + 1000;
        b.s.reset_core.push_back({cycle_time(b, at), cycle_time(b, at + 20)});
        b.s.expect = {valid(1000), void_block(1001, bit(13)), valid(1002), valid(1003), valid(1004)};
    } else if (name == "lost_gap" || name == "lost_gap_early") {
        // link_r stops in the gap after a good block and over the next start.
        // The block's last words need the first gap cycles to reach the FIFO,
        // so a stop early in the gap voids it.
        bool early = name == "lost_gap_early";
        random_skews(b, rng, 2000.0);
        standard_stream(b, t0, 5);
        uint64_t gap_1 = start_of(1) + 1 + block_cycles;
        const char* offset = std::getenv("LINK_BENCH_LOST_OFFSET");
        uint64_t from = gap_1 + (offset ? std::strtoull(offset, nullptr, 0) : early ? 2 : 20);
        b.s.lost_r.push_back({cycle_time(b, from), cycle_time(b, start_of(2) + 200)});
        b.s.expect = {valid(1000), early ? void_block(1001, bit(7)) : valid(1001), void_block(1002, bit(12)),
                      valid(1003), valid(1004)};
    } else if (name == "lost_block") {
        random_skews(b, rng, 2000.0);
        standard_stream(b, t0, 5);
        uint64_t at = start_of(1) + 800;
        b.s.lost_l.push_back({cycle_time(b, at), cycle_time(b, at + 300)});
        b.s.expect = {valid(1000), void_block(1001, bit(6)), valid(1002), valid(1003), valid(1004)};
    } else if (name == "unlock") {
        random_skews(b, rng, 2000.0);
        standard_stream(b, t0, 5);
        uint64_t at = start_of(1) + 800;
        b.s.unlock.push_back({cycle_time(b, at), cycle_time(b, at + 300)});
        b.s.expect = {valid(1000), void_block(1001, bit(8)), valid(1002), valid(1003), valid(1004)};
    } else if (name == "eye_edge") {
        // Skews that put one pair's longest run against tap 127 and another's
        // against tap 0 on each side. The bench draws its clock phases and the
        // stream start from the seed in this order.
        std::mt19937_64 draw(seed);
        std::uniform_int_distribution<int> phase(0, 999);
        int64_t phase_l = 2 * phase(draw), phase_r = 2 * phase(draw);
        (void)phase(draw);
        int64_t stream = 20000 + 2 * phase(draw) + 1;
        random_skews(b, rng, 2000.0);
        // A pair fails where its delayed edges meet the sampling edges, so the
        // failing taps centre on the tap t with skew + 25 t = phase - stream
        // (mod 2000). Failing near tap 56 leaves its longest run from about
        // 61 to 127, and failing near tap 74 one from 0 to about 69.
        auto place = [&](unsigned pair, int64_t clock, int tap) {
            int64_t skew = ((clock - stream - 25 * tap) % 2000 + 2000) % 2000;
            b.s.skew_ps[pair] = static_cast<double>(skew);
        };
        place(5, phase_l, 56);
        place(6, phase_l, 74);
        place(9 + 3, phase_r, 56);
        place(9 + 4, phase_r, 74);
        b.s.edge_top = {5, 3};
        b.s.edge_bottom = {6, 4};
        standard_stream(b, t0, 4);
        for (unsigned n = 0; n < 4; ++n) b.s.expect.push_back(valid(1000 + n));
    } else if (name == "stall") {
        random_skews(b, rng, 2000.0);
        b.s.stall = 0.05;
        standard_stream(b, t0, 4);
        for (unsigned n = 0; n < 4; ++n) b.s.expect.push_back(valid(1000 + n));
    } else {
        std::printf("unknown scenario %s\n", name.c_str());
        std::exit(2);
    }
    return b;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 2) {
        std::printf("usage: link_bench SCENARIO [SEED]\n");
        return 2;
    }
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    std::string name = argv[1];
    uint64_t seed = argc > 2 ? std::strtoull(argv[2], nullptr, 0) : 1;

    int errors = 0;
    if (name == "reset_edge_l" || name == "reset_edge_r") {
        // A link reset that ends in the cycle in which the framer sees the
        // next start. The first pass finds that cycle, the second ends the
        // reset there.
        unsigned side = name == "reset_edge_l" ? 0 : 1;
        // Both models stay alive to the end (see the exit below)
        auto* probe = new Built(make("initial", seed));
        auto* first = new Bench(probe->s, probe->fe);
        first->run();
        uint64_t start_2 = first->start_cycle(side, 2);
        if (start_2 == 0) {
            std::printf("  error: no start seen in the first pass\n");
            return 1;
        }
        // The bench draws the link clock phases first, from the same seed
        std::mt19937_64 rng(seed);
        std::uniform_int_distribution<int> phase(0, 999);
        uint64_t phase_l = 2 * phase(rng);
        uint64_t phase_r = 2 * phase(rng);
        // Rising edge n of the divided clock is at phase + (n - 1) x 8 ns; the
        // reset changes at falling edges, so it is first seen low at edge start_2 + 1
        uint64_t end_ps = (side ? phase_r : phase_l) + (start_2 - 1) * link_ps + link_ps / 2;
        Built b = make("initial", seed);
        b.s.name = name;
        (side ? b.s.reset_r : b.s.reset_l).push_back({end_ps - 600 * link_ps, end_ps});
        b.s.expect = {valid(1000), void_block(1001, bit(side ? 10 : 9)), valid(1002), valid(1003), valid(1004)};
        std::printf("link bench %s, seed %" PRIu64 "\n", name.c_str(), seed);
        auto* bench = new Bench(b.s, b.fe);
        errors = bench->run();
        if (!bench->start_after_reset(side)) {
            std::printf("  error: the first cycle after the reset held no start\n");
            ++errors;
        }
        errors += static_cast<int>(judge(b.s, b.fe, bench->records()));
    } else {
        Built b = make(name, seed);
        std::printf("link bench %s, seed %" PRIu64 "\n", name.c_str(), seed);
        Bench bench(b.s, b.fe);
        errors = bench.run();
        errors += static_cast<int>(judge(b.s, b.fe, bench.records()));
    }
    std::printf("link bench %s: %s\n", name.c_str(), errors ? "FAILED" : "passed");
    // Two models of the same design in one process deadlock in Verilator's
    // scope teardown, so leave without destroying them
    std::fflush(stdout);
    std::_Exit(errors ? 1 : 0);
}
