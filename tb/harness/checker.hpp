// Word-for-word comparison of the result stream with the model's
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "records.hpp"

namespace tb {

class StreamChecker {
public:
    StreamChecker(const std::vector<uint32_t>& expected_words, std::string* error);

    // One word of the design's result stream. Returns false once a mismatch,
    // an extra record or a framing error has been found.
    bool word(uint32_t data, bool last, uint64_t time_ps);

    bool failed() const { return !failure_.empty(); }
    const std::string& failure() const { return failure_; }
    bool complete() const { return matched_ == expected_.size(); }
    size_t matched() const { return matched_; }
    size_t expected_count() const { return expected_.size(); }
    const std::vector<Record>& expected() const { return expected_; }

    // Records that a later part of the case adds, such as blocks played back
    void append(const std::vector<uint32_t>& words, std::string* error);

    // Missing records at the end of the run
    std::string missing_report() const;

private:
    void fail(const std::string& text) { if (failure_.empty()) failure_ = text; }

    std::vector<Record> expected_;
    Record current_;
    size_t matched_ = 0;
    uint64_t last_match_time_ = 0;
    std::string failure_;
};

}  // namespace tb
