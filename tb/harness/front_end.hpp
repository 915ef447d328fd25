// Front end pins in picoseconds: data and frame pairs, forwarded clock, oscillator
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <vector>

#include "samodel/link.hpp"
#include "samodel/random.hpp"

namespace tb {

constexpr double bit_period_ps = 2000.0;
constexpr double oscillator_half_period_ps = 20000.0;

// Edge jitter of every data and frame transition, Gaussian, cut at 4 sigma
constexpr double data_jitter_rms_ps = 15.0;

// Link cycles the front end streams before the case's cycle 0. They carry
// block data with no start-of-block and no training, as from a front end that
// was already running, and give the analyzer time to lock and leave reset.
constexpr uint64_t preroll_cycles = 1500;

struct PinLevels {
    std::array<uint8_t, samodel::pair_count> pair{};  // model pair order
    uint8_t forwarded_clock = 0;
    uint8_t oscillator = 0;
};

// Every pin source knows its next edge. advance(t) applies the edges due at t
// and says whether a level changed, so the simulator is evaluated only then.
// Link cycle numbers here are the model's (cycle 0 is the case's first
// training cycle) and the pre-roll cycles come before it.
class FrontEnd {
public:
    explicit FrontEnd(const samodel::Case& settings);

    uint64_t next_time() const;
    bool advance(uint64_t time_ps, PinLevels& pins);

    // Start of a model link cycle on the front end's own clock
    uint64_t cycle_time(int64_t cycle) const;
    int64_t cycle_at(uint64_t time_ps) const;
    const std::vector<samodel::BlockTiming>& timing() const { return timing_; }
    uint64_t end_cycle() const { return end_cycle_; }

    // No edges on the link pins at all, only the oscillator (cases without a front end)
    void silence_link() { silent_ = true; }

    // Right-side edge clock taken away by a lost_clock r setting
    bool right_clock_lost(uint64_t time_ps) const;

private:
    struct Cycle {
        std::array<uint8_t, samodel::pair_count> word{};
        bool clock_l = true;
        bool clock_r = true;
    };
    struct PairDriver {
        uint64_t bit = 0;  // next bit boundary, counted from the start of the pre-roll
        uint64_t time = 0;
        uint8_t level = 0;
        double skew = 0.0;
        bool left = true;
    };

    const Cycle& cycle(uint64_t link_cycle);
    void schedule_pair(PairDriver& driver);

    samodel::LinkEncoder encoder_;
    std::vector<samodel::BlockTiming> timing_;
    uint64_t end_cycle_;
    samodel::Random random_;
    double bit_ps_;
    double oscillator_half_ps_;

    std::deque<Cycle> cycles_;
    uint64_t cycles_base_ = 0;  // counted from the start of the pre-roll
    bool encoder_done_ = false;

    std::array<PairDriver, samodel::pair_count> pairs_{};
    uint64_t clock_edge_ = 0;
    uint64_t clock_time_ = 0;
    uint64_t oscillator_edge_ = 0;
    uint64_t oscillator_time_ = 0;

    std::vector<std::pair<uint64_t, uint64_t>> right_lost_times_;
    bool silent_ = false;
};

}  // namespace tb
