# first stages of the handshake synchronisers, which must be plain flip-flops on no chain. The six are the request
# and acknowledge bits of the register crossing
set synchroniser_first_stages {*.u_first}
set synchroniser_count 6
set synchroniser_master DFFHQNx1_ASAP7_75t_L
