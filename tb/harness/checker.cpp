#include "checker.hpp"

#include <cstdio>
#include <sstream>

namespace tb {

namespace {

std::string microseconds(uint64_t time_ps) {
    char text[32];
    std::snprintf(text, sizeof text, "%.3f us", static_cast<double>(time_ps) * 1e-6);
    return text;
}

}  // namespace

StreamChecker::StreamChecker(const std::vector<uint32_t>& expected_words, std::string* error) {
    std::string split_error;
    expected_ = split_records(expected_words, &split_error);
    if (!split_error.empty() && error) *error = "model stream: " + split_error;
}

void StreamChecker::append(const std::vector<uint32_t>& words, std::string* error) {
    std::string split_error;
    std::vector<Record> more = split_records(words, &split_error);
    if (!split_error.empty() && error) *error = "appended stream: " + split_error;
    expected_.insert(expected_.end(), more.begin(), more.end());
}

bool StreamChecker::word(uint32_t data, bool last, uint64_t time_ps) {
    if (failed()) return false;

    if (current_.words.empty() && record_length(data) == 0) {
        std::ostringstream text;
        text << "result word 0x" << std::hex << data << std::dec << " at " << microseconds(time_ps)
             << " starts no known record (after " << matched_ << " matching records)";
        fail(text.str());
        return false;
    }
    current_.words.push_back(data);
    unsigned length = record_length(current_.words[0]);
    bool complete = current_.words.size() == length;
    if (last != complete) {
        std::ostringstream text;
        text << "res_last is " << (last ? "set" : "clear") << " on word " << current_.words.size() - 1 << " of a "
             << length << "-word " << current_.kind() << " record at " << microseconds(time_ps);
        fail(text.str());
        return false;
    }
    if (!complete) return true;

    current_.time_ps = time_ps;
    Record actual = current_;
    current_ = Record{};

    std::ostringstream text;
    if (matched_ >= expected_.size()) {
        text << "extra record " << matched_ << " at " << microseconds(time_ps) << ", the model expects only "
             << expected_.size() << ":\n  got " << actual.summary() << "\n" << describe(actual);
        fail(text.str());
        return false;
    }
    const Record& expect = expected_[matched_];
    if (expect.words != actual.words) {
        text << "record " << matched_ << " differs at " << microseconds(time_ps) << ": expected " << expect.summary()
             << ", got " << actual.summary() << "\n"
             << field_diff(expect, actual) << "  expected record:\n"
             << describe(expect, &actual) << "  design record:\n"
             << describe(actual, &expect);
        if (matched_ > 0) text << "  previous record matched: " << expected_[matched_ - 1].summary() << "\n";
        fail(text.str());
        return false;
    }
    ++matched_;
    last_match_time_ = time_ps;
    return true;
}

std::string StreamChecker::missing_report() const {
    std::ostringstream text;
    text << (expected_.size() - matched_) << " expected record(s) never came (" << matched_ << " of "
         << expected_.size() << " matched";
    if (matched_ > 0) text << ", the last at " << microseconds(last_match_time_);
    text << ")";
    if (!current_.words.empty()) text << ", a " << current_.kind() << " record stopped after " << current_.words.size() << " words";
    text << ":\n";
    for (size_t i = matched_; i < expected_.size() && i < matched_ + 4; ++i)
        text << "  missing " << i << ": " << expected_[i].summary() << "\n";
    return text.str();
}

}  // namespace tb
