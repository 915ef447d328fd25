// Channel and stimulus: transmitter, carrier phase, noise and int8 quantisation
#pragma once

#include <array>
#include <cstdint>
#include <optional>
#include <vector>

#include "samodel/case_file.hpp"
#include "samodel/pattern.hpp"
#include "samodel/random.hpp"
#include "samodel/types.hpp"

namespace samodel {

// Both polarizations share one carrier (frequency offset, Wiener phase noise,
// rotation and injected phase steps) and get independent additive noise. A
// phase step may also be given to one polarization alone.
class Channel {
public:
    Channel(uint64_t seed, bool qam16, std::optional<double> esn0_db, double linewidth, int rotation_quarters);

    void set_frequency(double turns_per_symbol) { frequency_ = turns_per_symbol; }
    void add_phase_step(int quarters, std::optional<unsigned> polarization = std::nullopt);

    // One symbol period: advance the carrier phase, then receive both points
    std::array<IQ, 2> next(const std::array<Point, 2>& sent);

    double phase_turns() const { return phase_turns_; }
    static double symbol_energy(bool qam16) { return qam16 ? 10240.0 : 8192.0; }

private:
    Random random_;
    double noise_sigma_ = 0.0;
    double phase_sigma_turns_ = 0.0;
    double frequency_ = 0.0;
    double phase_turns_ = 0.0;
    std::array<unsigned, 2> own_quarters_{};
    bool first_ = true;
};

IQ quantize(double i, double q);

struct BlockStimulus {
    unsigned block = 0;          // block number, also the header's index
    std::vector<IQ> x, y;        // forwarded symbols of the block
    double frequency = 0.0;      // offset in force, turns per symbol
    std::vector<InjectedSlip> slips;  // injected into this block
    std::vector<double> phase;   // carrier phase in turns at each symbol, when kept
};

// Transmitter and channel run continuously from the first symbol of block 0.
// The gap symbols (gap link cycles x 2) are generated and dropped, so phase
// noise and the PRBS generators keep running across gaps.
class Stimulus {
public:
    explicit Stimulus(const Case& c);
    bool next(BlockStimulus& out);  // false after the last block
    void keep_phase(bool keep) { keep_phase_ = keep; }

private:
    Case case_;
    Transmitter transmitter_;
    Channel channel_;
    unsigned block_ = 0;
    std::vector<InjectedSlip> slips_;
    bool keep_phase_ = false;
};

}  // namespace samodel
