// Bin-by-bin and sum-by-sum comparison of the statistics RAMs with the model after every merge and commit
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "samodel/samodel.hpp"

class VerilatedContext;
class VerilatedScope;

namespace tb {

// The RTL's histogram copies and error-vector sums, read through Verilator's
// scope table (public signals in tb.vlt), so no simulated time is spent
class StatisticsProbe {
public:
    StatisticsProbe(VerilatedContext* context, const samodel::Case& settings, bool enabled);

    bool present() const { return present_; }
    // Merges or commits that the model expects and the RTL has not finished
    bool pending() const { return enabled_ && (merges_ < expected_.size() || commits_ < expected_.size()); }

    // Every core clock edge; compares after each merge and commit ends
    void core_cycle(uint64_t time_ps);
    // At the end of the run: every committed block merged and committed once
    void finish();

    std::string failure() const { return failure_; }
    // Checker self-test: one expected bin (histogram) or sum (sums) changed
    void plant_expectation_error(const std::string& what) { plant_ = what; }
    unsigned merges() const { return merges_; }
    unsigned commits() const { return commits_; }
    unsigned bins_compared() const { return bins_compared_; }
    unsigned words_compared() const { return words_compared_; }

    // A committed block that comes again (played back): merged and committed once more
    void expect_again(unsigned position) {
        if (position < first_pass_) expected_.push_back(expected_[position]);
    }
    unsigned committed_blocks() const { return first_pass_; }
    // The RTL swapped its histogram copies: the model does the same
    void swapped() { model_histograms_.swap(); }

    // Model side for the bridge readouts
    const samodel::stats::HistogramCopies& histograms() const { return model_histograms_; }
    const samodel::stats::ErrorVectorSums& error_vectors() const { return model_sums_; }

    // Any variable of the scope table, for a scenario that times a request
    // on internal state; null when the scope or variable is not there
    const void* variable(const std::string& scope_suffix, const char* name) const;

private:
    uint32_t bin(unsigned copy, unsigned plane, unsigned word) const;
    uint64_t sum_word(unsigned copy, unsigned plane, unsigned word) const;
    void compare_histograms(uint64_t time_ps);
    void compare_sums(uint64_t time_ps);
    void fail(const std::string& text) { if (failure_.empty()) failure_ = text; }

    VerilatedContext* context_ = nullptr;
    bool present_ = false;
    bool enabled_ = false;
    unsigned first_pass_ = 0;
    std::string plant_;
    std::vector<samodel::stats::CommittedStatistics> expected_;
    samodel::stats::HistogramCopies model_histograms_;
    samodel::stats::ErrorVectorSums model_sums_;

    // RTL state
    const uint8_t* merging_ = nullptr;
    const uint8_t* active_copy_ = nullptr;
    const uint8_t* copy_slices_[2][2][5] = {};  // copy, plane, RAM slice
    const uint8_t* writing_tail_ = nullptr;
    const uint8_t* latest_copy_ = nullptr;
    const uint64_t* sums_[2] = {};               // plane

    uint8_t last_merging_ = 0;
    uint8_t last_active_ = 0;
    uint8_t last_tail_ = 0;
    int histogram_due_ = -1;  // core cycles until the compare
    int sums_due_ = -1;
    unsigned merges_ = 0;
    unsigned commits_ = 0;
    unsigned bins_compared_ = 0;
    unsigned words_compared_ = 0;
    std::string failure_;
};

}  // namespace tb
