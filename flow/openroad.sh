#!/bin/sh
# The resizer's choices follow the addresses of its objects, so with address randomization two runs of
# one stage wrote nets with their pins in another order, and global routing then diverged. Each stage
# therefore runs with randomization off.
exec setarch "$(uname -m)" -R openroad "$@"
