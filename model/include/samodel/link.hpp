// Link stream of a case and the link-level outcome of every block
#pragma once

#include <array>
#include <cstdint>
#include <memory>
#include <vector>

#include "samodel/case_file.hpp"
#include "samodel/channel.hpp"
#include "samodel/records.hpp"

namespace samodel {

constexpr uint8_t training_word = 0x3;  // 0011, t0 first
constexpr uint8_t start_word = 0x5;     // 0101
constexpr uint8_t idle_word = 0x0;
constexpr unsigned header_cycles = 16;

// Timeline of a case in link cycles. Cycle 0 is the first cycle of the initial
// training, whose last cycle is block 0's start-of-block cycle, as the last
// cycle of every gap is the next block's. With training 0 block 0 starts at
// cycle 0 with no start-of-block cycle, so the analyzer never frames it.
// After the last block the link carries gap cycles of training.
struct BlockTiming {
    unsigned block;
    bool has_start;        // false only for block 0 with training 0
    uint64_t start_cycle;  // start-of-block cycle
    uint64_t first_cycle;  // first data cycle (start_cycle + 1)
    unsigned cycles;       // data cycles (symbols / 2)
    unsigned symbols;
};
std::vector<BlockTiming> block_timing(const Case& c);
uint64_t total_link_cycles(const Case& c);

struct LinkCycle {
    enum class Kind : uint8_t { training, start, data };
    uint64_t cycle = 0;
    Kind kind = Kind::training;
    int32_t block = -1;        // block of a start or data cycle
    uint32_t block_cycle = 0;  // data cycle within the block
    std::array<uint8_t, pair_count> word{};  // X0..X7, Y0..Y7, frame; t0 is bit 3
    bool clock_l = true;       // false: no edges on link_l (X pairs, frame, forwarded clock)
    bool clock_r = true;       // false: no edges on link_r (Y pairs)
};

// 4-bit words of one data cycle from symbols s0 and s1 of each polarization
std::array<uint8_t, 16> data_words(IQ x0, IQ x1, IQ y0, IQ y1);

// Produces the case's link stream cycle by cycle, running the stimulus as it
// goes. block() gives the forwarded symbols of the block being sent.
class LinkEncoder {
public:
    explicit LinkEncoder(const Case& c);
    bool next(LinkCycle& out);  // false after the last cycle
    const BlockStimulus& block() const { return block_; }

private:
    Case case_;
    std::vector<BlockTiming> timing_;
    Stimulus stimulus_;
    BlockStimulus block_;
    int32_t loaded_ = -1;
    uint64_t cycle_ = 0;
    uint64_t end_ = 0;
};

// What the link does to each block, before the chain sees it
struct BlockOutcome {
    unsigned block = 0;
    bool seen = true;           // false when no side reported the block's start, so it leaves no record
    bool valid = true;          // reaches the chain as a complete block
    VoidCause cause = VoidCause::header;
    uint32_t record_index = no_block_index;  // index in the void record
    bool header_good = true;
    // Void records the block writes: 0 for a block whose record another block
    // of the same core reset writes, 2 for the first block dropped by a core
    // reset when the merger also had it in flight
    unsigned void_records = 1;
};

// Applies the void rules to every block. Throws CaseError for stimuli whose
// outcome depends on clock phase, eye position or reset length, which the
// rules leave open.
std::vector<BlockOutcome> link_outcomes(const Case& c);

// What training makes of each block's start on both sides: nothing while a
// side still searches for its reference, a start with a cause-15 void mark
// while it sweeps, centres or aligns, and a plain start once it is trained
enum class TrainingStart : uint8_t { none, training, trained };
std::vector<TrainingStart> training_starts(const Case& c);

// Cycles of steady training before the reference is found, and the dwell of
// each further search tap
constexpr unsigned reference_found_cycles = 19;
constexpr unsigned search_dwell_cycles = 512;
// Cycles from the end of a sweep to the start of its descent: the eye scan
// reads three groups of pairs after the first sweep and one after the second
constexpr unsigned scan_first_cycles = 390;
constexpr unsigned scan_second_cycles = 134;
// Taps from 127 down to the lowest centre after a sweep. With 80 taps of
// 25 ps to a bit, the longest passing run of an eye of 16 taps or more has
// its centre between 8 and 103, wherever the eye sits.
constexpr unsigned descent_min_taps = 24;
constexpr unsigned descent_max_taps = 119;
// Core cycles without heartbeat that end a block, in link cycles (64 x 125/90)
constexpr unsigned heartbeat_link_cycles = 89;
// Right-side stops: the shortest accepted inside a block, well clear of the
// heartbeat timeout, and the gap cycles by which a stop voids the block before
// the gap and from which it leaves it intact
constexpr unsigned lost_clock_min_cycles = 128;
constexpr unsigned lost_clock_gap_void = 8;
constexpr unsigned lost_clock_gap_intact = 12;
// Left-side stops: the forwarded clock feeds the link PLL, which loses lock
// within a cycle, and the merger voids its block a few cycles later (cause 8).
// A stop that begins up to lock_loss_start_hidden cycles after a start-of-block
// cycle hides that start, and one from lock_loss_start_taken on meets the block
// at the merger. The block before a gap is voided by a stop up to gap cycle
// lock_loss_gap_void and intact from lock_loss_gap_intact.
constexpr unsigned lock_loss_link_cycles = 4;
constexpr unsigned lock_loss_start_hidden = 8;
constexpr unsigned lock_loss_start_taken = 24;
constexpr unsigned lock_loss_gap_void = 12;
constexpr unsigned lock_loss_gap_intact = 20;
// Relock after a left-side stop, in link cycles from the stop's end. Each PLL
// of the testbench locks after 1,000 ns of steady input and each side's edge
// clock start-up adds about 3.6 us, so the left framer leaves reset about 583
// cycles after the clock returns and the right one about 708. A start before
// relock_hidden_cycles leaves no record, and from relock_settled_cycles on both
// sides take it.
constexpr unsigned relock_hidden_cycles = 560;
constexpr unsigned relock_settled_cycles = 740;
// Link cycles from a block's last data cycle to its commit (about 1,560 core cycles)
constexpr unsigned commit_link_cycles = 2200;
// A start of block reaches the merger 16 link cycles after its cycle, and the
// merger waits 32 core cycles (45 link cycles) for the partner's start
constexpr unsigned partner_wait_link_cycles = 16 + 45;
// A link reset or stop that begins or ends this close after a start-of-block
// cycle, or begins this close to a block's first gap cycle, meets the start
// or end word in the receiver's pipeline at a cycle the release decides
constexpr unsigned link_start_margin = 16;
constexpr unsigned link_end_margin = 16;
// Link cycles after a block's first gap cycle by which the merger has read its end
constexpr unsigned core_end_margin = 64;

}  // namespace samodel
