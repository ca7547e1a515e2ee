// Logging and fatal errors
#pragma once
#include <cstdio>
#include <string>

void open_log(const std::string &path);
void log_line(const char *format, ...) __attribute__((format(printf, 1, 2)));
[[noreturn]] void fail(const char *format, ...) __attribute__((format(printf, 1, 2)));
double seconds_since_start();
