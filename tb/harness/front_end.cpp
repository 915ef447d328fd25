#include "front_end.hpp"

#include <algorithm>
#include <cmath>
#include <stdexcept>

namespace tb {

FrontEnd::FrontEnd(const samodel::Case& settings)
    : encoder_(settings),
      timing_(samodel::block_timing(settings)),
      end_cycle_(samodel::total_link_cycles(settings)),
      random_(settings.seed ^ 0x6a09e667f3bcc909ull),
      bit_ps_(bit_period_ps / (1.0 + settings.ppm_link * 1e-6)),
      oscillator_half_ps_(oscillator_half_period_ps / (1.0 + settings.ppm_osc * 1e-6)) {
    for (unsigned pair = 0; pair < samodel::pair_count; ++pair) {
        pairs_[pair].skew = settings.skew_ps[pair];
        pairs_[pair].left = pair < 8 || pair == samodel::frame_pair;
        schedule_pair(pairs_[pair]);
    }
    clock_time_ = static_cast<uint64_t>(std::llround(0.5 * bit_ps_));

    for (const auto& lost : settings.lost_clocks) {
        if (lost.side != samodel::Side::right) continue;
        int64_t first = static_cast<int64_t>(timing_[lost.block].first_cycle + lost.cycle);
        right_lost_times_.push_back({cycle_time(first), cycle_time(first + lost.cycles)});
    }
}

uint64_t FrontEnd::cycle_time(int64_t cycle) const {
    return static_cast<uint64_t>(std::llround(4.0 * bit_ps_ * static_cast<double>(cycle + static_cast<int64_t>(preroll_cycles))));
}

int64_t FrontEnd::cycle_at(uint64_t time_ps) const {
    return static_cast<int64_t>(std::floor(static_cast<double>(time_ps) / (4.0 * bit_ps_))) -
           static_cast<int64_t>(preroll_cycles);
}

bool FrontEnd::right_clock_lost(uint64_t time_ps) const {
    for (const auto& [first, last] : right_lost_times_)
        if (time_ps >= first && time_ps < last) return true;
    return false;
}

const FrontEnd::Cycle& FrontEnd::cycle(uint64_t link_cycle) {
    // pairs stay within a few cycles of each other, so a short window suffices
    uint64_t oldest = std::min(link_cycle, clock_edge_ / 4);
    for (const auto& driver : pairs_) oldest = std::min(oldest, driver.bit / 4);
    while (cycles_base_ < oldest && !cycles_.empty()) {
        cycles_.pop_front();
        ++cycles_base_;
    }
    while (cycles_base_ + cycles_.size() <= link_cycle) {
        uint64_t next = cycles_base_ + cycles_.size();
        Cycle c;
        if (next < preroll_cycles) {
            // a block already under way: random data, frame pair idle
            uint64_t bits = random_.next();
            for (unsigned pair = 0; pair < 16; ++pair) c.word[pair] = static_cast<uint8_t>((bits >> (4 * pair)) & 0xF);
            c.word[samodel::frame_pair] = samodel::idle_word;
        } else {
            samodel::LinkCycle link;
            if (!encoder_done_ && encoder_.next(link)) {
                c.word = link.word;
                c.clock_l = link.clock_l;
                c.clock_r = link.clock_r;
            } else {
                encoder_done_ = true;
                c.word.fill(samodel::training_word);
            }
        }
        cycles_.push_back(c);
    }
    if (link_cycle < cycles_base_) throw std::logic_error("front end asked for a dropped link cycle");
    return cycles_[link_cycle - cycles_base_];
}

void FrontEnd::schedule_pair(PairDriver& driver) {
    double jitter = std::clamp(random_.normal(), -4.0, 4.0) * data_jitter_rms_ps;
    double time = static_cast<double>(driver.bit) * bit_ps_ + driver.skew + jitter;
    driver.time = static_cast<uint64_t>(std::llround(std::max(time, 0.0)));
}

uint64_t FrontEnd::next_time() const {
    if (silent_) return oscillator_time_;
    uint64_t next = std::min(clock_time_, oscillator_time_);
    for (const auto& driver : pairs_) next = std::min(next, driver.time);
    return next;
}

bool FrontEnd::advance(uint64_t time_ps, PinLevels& pins) {
    bool changed = false;
    if (silent_) {
        while (oscillator_time_ <= time_ps) {
            pins.oscillator = oscillator_edge_ % 2 == 0;
            changed = true;
            ++oscillator_edge_;
            oscillator_time_ = static_cast<uint64_t>(std::llround(static_cast<double>(oscillator_edge_) * oscillator_half_ps_));
        }
        return changed;
    }

    // A side whose clock is lost sends no edges at all, as the model's link stream says
    for (unsigned pair = 0; pair < samodel::pair_count; ++pair) {
        PairDriver& driver = pairs_[pair];
        while (driver.time <= time_ps) {
            const Cycle& c = cycle(driver.bit / 4);
            bool quiet = driver.left ? !c.clock_l : !c.clock_r;
            uint8_t level = (c.word[pair] >> (3 - driver.bit % 4)) & 1;
            if (!quiet && level != driver.level) {
                driver.level = level;
                pins.pair[pair] = level;
                changed = true;
            }
            ++driver.bit;
            schedule_pair(driver);
        }
    }

    // Forwarded clock: rising edges in the middle of even bits
    while (clock_time_ <= time_ps) {
        bool quiet = !cycle(clock_edge_ / 4).clock_l;
        uint8_t level = quiet ? 0 : (clock_edge_ % 2 == 0);
        if (level != pins.forwarded_clock) {
            pins.forwarded_clock = level;
            changed = true;
        }
        ++clock_edge_;
        clock_time_ = static_cast<uint64_t>(std::llround((static_cast<double>(clock_edge_) + 0.5) * bit_ps_));
    }

    while (oscillator_time_ <= time_ps) {
        pins.oscillator = oscillator_edge_ % 2 == 0;
        changed = true;
        ++oscillator_edge_;
        oscillator_time_ = static_cast<uint64_t>(std::llround(static_cast<double>(oscillator_edge_) * oscillator_half_ps_));
    }
    return changed;
}

}  // namespace tb
