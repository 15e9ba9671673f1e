# the pipes see a free line state from each bank that was read at the last edge
s/assign seen_line_state\[b\] = bank_line_state\[b\];/assign seen_line_state[b] = read_before[b] ? unread_line_state[b] : bank_line_state[b];/
