# Tool commands of the project's own checks

# Simulate four-state from X, cells' timing paths off, with the bench's words filled in by the script
export CHECKS_SIMULATOR = poppy sim -f {files} --top {top} --seed {seed} -nospecify --threads 1 --build-threads 2

# Time the flat design with the router's timer, which reads OpenSTA's commands
export CHECKS_TIMER = laypnr -threads 2 -no_splash -exit
