# Take an ACK for the clear done at the head of release 1.5's queues
s/queue_head\[q\]\.kind == TYPE_CLEAR_DONE;/queue_head[q].kind == TYPE_ACK;/
